// Power-up, reset and idle of jcr_top in four-state simulation
`timescale 1ns/1ps
module fourstate_tb;

  localparam real IDLE_NS = 5000.0;
  localparam real LIMIT_NS = 60000.0;

  // inputs held idle
  logic       clk_ref = 1'b0;
  logic       usb_clk = 1'b0;
  logic [3:0] rgmii_rxc = 4'b0000;

  always #20 clk_ref = !clk_ref;

  // The pin clocks start once the reference domain has asserted every reset.
  // On the device the configuration reset covers this window, but here the
  // reset synchronizers are unknown until the first reference edge.
  initial begin
    #100;
    fork
      forever #8.333 usb_clk = !usb_clk;
      forever #4 rgmii_rxc = ~rgmii_rxc;
    join
  end

  // The data buses are left to weak pulls as on an idle board, so an unknown
  // level on them can only come from the design driving it.
  wire [7:0]  usb_d;
  wire [31:0] sdr_a_dq, sdr_b_dq;
  wire [1:0]  mdio;

  for (genvar i = 0; i < 8; i++) begin : g_usb_pull
    pulldown (usb_d[i]);
  end
  for (genvar i = 0; i < 32; i++) begin : g_dq_pull
    pulldown (sdr_a_dq[i]);
    pulldown (sdr_b_dq[i]);
  end
  pullup (mdio[0]);
  pullup (mdio[1]);

  wire        usb_rd_n, usb_wr_n, usb_oe_n;
  wire        sdr_a_clk, sdr_a_cke, sdr_a_ras_n, sdr_a_cas_n, sdr_a_we_n;
  wire [1:0]  sdr_a_ba;
  wire [12:0] sdr_a_a;
  wire [3:0]  sdr_a_dqm;
  wire        sdr_b_clk, sdr_b_cke, sdr_b_ras_n, sdr_b_cas_n, sdr_b_we_n;
  wire [1:0]  sdr_b_ba;
  wire [12:0] sdr_b_a;
  wire [3:0]  sdr_b_dqm;
  wire [3:0]  rgmii_txc, rgmii_tx_ctl;
  wire [15:0] rgmii_txd;
  wire [3:0]  phy_reset_n;
  wire [1:0]  mdc;

  jcr_top dut (
    .clk_ref(clk_ref), .ref_in(1'b0),
    .usb_clk(usb_clk), .usb_d(usb_d), .usb_rxf_n(1'b1), .usb_txe_n(1'b1),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
    .sdr_a_clk(sdr_a_clk), .sdr_a_cke(sdr_a_cke), .sdr_a_ras_n(sdr_a_ras_n), .sdr_a_cas_n(sdr_a_cas_n),
    .sdr_a_we_n(sdr_a_we_n), .sdr_a_ba(sdr_a_ba), .sdr_a_a(sdr_a_a), .sdr_a_dqm(sdr_a_dqm), .sdr_a_dq(sdr_a_dq),
    .sdr_b_clk(sdr_b_clk), .sdr_b_cke(sdr_b_cke), .sdr_b_ras_n(sdr_b_ras_n), .sdr_b_cas_n(sdr_b_cas_n),
    .sdr_b_we_n(sdr_b_we_n), .sdr_b_ba(sdr_b_ba), .sdr_b_a(sdr_b_a), .sdr_b_dqm(sdr_b_dqm), .sdr_b_dq(sdr_b_dq),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(4'b0000), .rgmii_rxd(16'h0000),
    .phy_reset_n(phy_reset_n), .phy_int_n(4'hF), .mdc(mdc), .mdio(mdio)
  );

  // checks after each domain's reset
  localparam int HOST = 0, MEM = 1, TX = 2;

  integer errors = 0;
  integer samples [3];
  real    released [3];
  bit     reported [32];

  initial begin
    for (int d = 0; d < 3; d++) begin
      samples[d]  = 0;
      released[d] = -1.0;
    end
  end

  function automatic bit out_of_reset(input int domain, input logic reset);
    if (reset !== 1'b0) return 1'b0;
    if (released[domain] < 0.0) begin
      released[domain] = $realtime;
      $display("fourstate: %0s reset ended at %0.1f ns", domain == HOST ? "host" : domain == MEM ? "mem" : "tx",
               $realtime);
    end
    samples[domain]++;
    return 1'b1;
  endfunction

  task automatic check(input int pin, input string name, input logic [31:0] value, input int width);
    if (!$isunknown(value)) return;
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        errors++;
        if (!reported[pin]) begin
          reported[pin] = 1'b1;
          $display("fourstate: ERROR: %s[%0d] is %b at %0.1f ns", name, i, value[i], $realtime);
        end
      end
    end
  endtask

  always @(negedge usb_clk) begin
    if (out_of_reset(HOST, dut.rst_host)) begin
      check(0, "usb_rd_n", usb_rd_n, 1);
      check(1, "usb_wr_n", usb_wr_n, 1);
      check(2, "usb_oe_n", usb_oe_n, 1);
      check(3, "usb_d", usb_d, 8);
      check(4, "phy_reset_n", phy_reset_n, 4);
      check(5, "mdc", mdc, 2);
      check(6, "mdio", mdio, 2);
    end
  end

  always @(negedge dut.clk_mem) begin
    if (out_of_reset(MEM, dut.rst_mem)) begin
      check(7, "sdr_a_clk", sdr_a_clk, 1);
      check(8, "sdr_a_cke", sdr_a_cke, 1);
      check(9, "sdr_a_ras_n", sdr_a_ras_n, 1);
      check(10, "sdr_a_cas_n", sdr_a_cas_n, 1);
      check(11, "sdr_a_we_n", sdr_a_we_n, 1);
      check(12, "sdr_a_ba", sdr_a_ba, 2);
      check(13, "sdr_a_a", sdr_a_a, 13);
      check(14, "sdr_a_dqm", sdr_a_dqm, 4);
      check(15, "sdr_a_dq", sdr_a_dq, 32);
      check(16, "sdr_b_clk", sdr_b_clk, 1);
      check(17, "sdr_b_cke", sdr_b_cke, 1);
      check(18, "sdr_b_ras_n", sdr_b_ras_n, 1);
      check(19, "sdr_b_cas_n", sdr_b_cas_n, 1);
      check(20, "sdr_b_we_n", sdr_b_we_n, 1);
      check(21, "sdr_b_ba", sdr_b_ba, 2);
      check(22, "sdr_b_a", sdr_b_a, 13);
      check(23, "sdr_b_dqm", sdr_b_dqm, 4);
      check(24, "sdr_b_dq", sdr_b_dq, 32);
    end
  end

  always @(negedge dut.clk_tx) begin
    if (out_of_reset(TX, dut.rst_tx)) begin
      check(25, "rgmii_txc", rgmii_txc, 4);
      check(26, "rgmii_tx_ctl", rgmii_tx_ctl, 4);
      check(27, "rgmii_txd", rgmii_txd, 16);
    end
  end

  // run until every domain has idled for IDLE_NS after its reset
  initial begin
    real last;
    forever begin
      #1000;
      last = 0.0;
      for (int d = 0; d < 3; d++) last = released[d] > last ? released[d] : last;
      if (released[0] >= 0.0 && released[1] >= 0.0 && released[2] >= 0.0 && $realtime > last + IDLE_NS) break;
      if ($realtime > LIMIT_NS) break;
    end
    if (released[0] < 0.0) begin $display("fourstate: ERROR: host reset never ended"); errors++; end
    if (released[1] < 0.0) begin $display("fourstate: ERROR: mem reset never ended"); errors++; end
    if (released[2] < 0.0) begin $display("fourstate: ERROR: tx reset never ended"); errors++; end
    $display("fourstate: %0d host, %0d mem, %0d tx samples, %0d unknown pin values, end at %0.1f ns",
             samples[0], samples[1], samples[2], errors, $realtime);
    $display("fourstate: %s", errors == 0 ? "passed" : "FAILED");
    $finish;
  end

endmodule
