// Unit testbench of reset_ctrl: hold time, receive clock loss and flush levels
module reset_tb;
  import jcr_pkg::*;

  logic clk_ref = 1'b0, clk_tx = 1'b0, clk_mem = 1'b0, clk_sched = 1'b0, clk_host = 1'b0;
  logic clk_rx [NUM_PORTS];
  logic rx_running [NUM_PORTS];

  always #20ns clk_ref = ~clk_ref;
  always #4ns clk_tx = ~clk_tx;
  always #3750ps clk_mem = ~clk_mem;
  always #5882ps clk_sched = ~clk_sched;
  always #8333ps clk_host = ~clk_host;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_rx
    initial begin
      clk_rx[p] = 1'b0;
      forever begin
        #(p == 2 ? 20ns : 4ns);
        if (rx_running[p]) clk_rx[p] = ~clk_rx[p];
      end
    end
  end

  logic [2:0] pll_locked;
  logic [6:0] soft_reset;
  logic       rst_time, rst_tx, rst_mem, rst_sched, rst_host;
  logic       rst_rx [NUM_PORTS];
  logic [6:0] domain_in_reset;
  logic [3:0] rx_clock_present;
  logic       flush_sched, flush_tx, ring_clear;

  reset_ctrl dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    $display("FAIL %0t: %s", $time, message);
    errors++;
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) fail(message);
  endtask

  // time until a condition holds, in ns
  `define WAIT_FOR(condition, limit) \
    begin \
      time start; \
      start = $time; \
      while (!(condition) && $time - start < limit) #1ns; \
      taken = ($time - start) / 1ns; \
    end

  initial begin
    time taken;

    pll_locked = '0;
    soft_reset = '0;
    foreach (rx_running[p]) rx_running[p] = 1'b1;

    $display("power-up and lock");
    #3us;
    check(rst_tx && rst_mem && rst_sched && rst_time, "domains out of reset before lock");
    pll_locked = 3'b111;
    `WAIT_FOR(rst_tx === 1'b0, 5us)
    check(taken >= 1280, $sformatf("tx released %0d ns after lock", taken));
    #1us;
    check(!rst_mem && !rst_sched && !rst_time && !rst_host, "domains still in reset after lock");
    check(domain_in_reset == 7'h00, $sformatf("domain_in_reset = %b", domain_in_reset));
    check(rx_clock_present == 4'hF, $sformatf("rx_clock_present = %b", rx_clock_present));
    foreach (rst_rx[p]) check(!rst_rx[p], $sformatf("rx%0d still in reset", p));

    $display("receive clock lost and back");
    rx_running[2] = 1'b0;
    `WAIT_FOR(rx_clock_present[2] === 1'b0, 5us)
    check(taken >= 2000 && taken <= 2500, $sformatf("rx2 clock loss seen after %0d ns", taken));
    #100ns;
    check(rst_rx[2] && domain_in_reset[5], "rx2 not in reset after clock loss");
    check(!rst_rx[1] && !rst_rx[3], "neighbour rx domains reset");
    rx_running[2] = 1'b1;
    `WAIT_FOR(rst_rx[2] === 1'b0, 5us)
    check(taken >= 1280, $sformatf("rx2 released %0d ns after its clock returned", taken));

    $display("mem soft reset and flush");
    soft_reset = 7'b0000100;
    #100ns;
    soft_reset = '0;
    `WAIT_FOR(rst_mem === 1'b1, 1us)
    check(rst_mem === 1'b1, "mem reset not asserted");
    check(flush_sched && flush_tx, "flush levels not raised by the mem reset");
    check(!rst_sched && !rst_tx, "mem reset spread to other domains");
    `WAIT_FOR(rst_mem === 1'b0, 5us)
    check(taken >= 1280, $sformatf("mem held for %0d ns by a 100 ns soft reset", taken));
    #200ns;
    check(!flush_sched && !flush_tx, "flush levels stuck");

    $display("sched soft reset");
    soft_reset = 7'b0000010;
    #500ns;
    check(rst_sched && flush_tx && !flush_sched, "sched reset or its flush wrong");
    soft_reset = '0;
    #3us;

    // A flush that ends with a tx hold must still reach tx after its release,
    // or the planner would keep the streams of the cleared scheduler.
    $display("tx and sched soft reset together");
    soft_reset = 7'b0000011;
    #500ns;
    soft_reset = '0;
    `WAIT_FOR(rst_tx === 1'b0, 5us)
    begin
      longint flush_after;
      flush_after = 0;
      while (flush_tx && flush_after < 2000) begin
        #8ns;
        flush_after += 8;
      end
      check(flush_after >= 160, $sformatf("flush_tx ends %0d ns after the tx release", flush_after));
    end
    #3us;
    check(!flush_tx, "flush_tx stuck after the tx and sched reset");

    $display("tx soft reset alone");
    soft_reset = 7'b0000001;
    #500ns;
    check(!flush_tx, "tx reset alone raised flush_tx");
    soft_reset = '0;
    `WAIT_FOR(rst_tx === 1'b0, 5us)
    check(!flush_tx, "flush_tx after a tx reset alone");
    #3us;

    $display("tx lock lost");
    pll_locked = 3'b110;
    #300ns;
    check(rst_tx && rst_time, "tx lock loss did not reset tx and the time base");
    check(!rst_mem && !rst_sched, "tx lock loss reset other domains");
    pll_locked = 3'b111;
    #3us;
    check(!rst_tx && !rst_time, "tx not released after lock");

    if (errors == 0) $display("PASS reset_tb");
    else             $display("FAIL reset_tb: %0d errors", errors);
    $finish;
  end

endmodule
