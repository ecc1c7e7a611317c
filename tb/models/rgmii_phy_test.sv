// Loopback of two PHY models: frames driven by one are logged by the other
`timescale 1ns/1ps
module rgmii_phy_test;

  logic       clock, control;
  logic [3:0] data;
  logic       unused_clock, unused_control;
  logic [3:0] unused_data;
  logic [63:0] now_ns = '0;
  int         failures = 0;

  always #8 now_ns = now_ns + 8;

  rgmii_phy #(.PORT(0)) sender (
    .txc(1'b0), .tx_ctl(1'b0), .txd(4'h0), .rxc(clock), .rx_ctl(control), .rxd(data), .now_ns(now_ns)
  );

  // The logger samples 2 ns after its clock edge, and the sender's data is
  // centred on its own edge, so the logger gets the clock one period less
  // 2 ns late and samples each cycle's data one cycle later.
  logic delayed_clock = 1'b0;

  always @(posedge clock) fork #(sender.gigabit ? 6.0 : 38.0) delayed_clock = 1'b1; join_none
  always @(negedge clock) fork #(sender.gigabit ? 6.0 : 38.0) delayed_clock = 1'b0; join_none

  rgmii_phy #(.PORT(1)) logger (
    .txc(delayed_clock), .tx_ctl(control), .txd(data), .rxc(unused_clock), .rx_ctl(unused_control),
    .rxd(unused_data), .now_ns(now_ns)
  );

  task automatic expect_frame(int index, int size, bit good_fcs);
    byte         frame[$];
    logic [31:0] crc;
    frame = logger.sent[index].data;
    if (frame.size() != size) begin
      $display("rgmii_phy_test: frame %0d has %0d bytes, expected %0d", index, frame.size(), size);
      failures++;
      return;
    end
    crc = 32'hFFFF_FFFF;
    foreach (frame[i]) begin
      crc ^= {24'd0, frame[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    if ((crc == 32'hDEBB_20E3) != good_fcs) begin
      $display("rgmii_phy_test: frame %0d FCS residue %08x", index, crc);
      failures++;
    end
  endtask

  initial begin
    sender.ppm = 100.0;
    logger.ppm = 0.0;
    #100;
    sender.receive_frame("good", 64);
    sender.receive_frame("crc", 100);
    sender.receive_frame("pause", 64, 300);
    #500;
    expect_frame(0, 64, 1'b1);
    expect_frame(1, 100, 1'b0);
    expect_frame(2, 64, 1'b1);
    if (logger.errors != 0) begin
      $display("rgmii_phy_test: logger reported %0d errors", logger.errors);
      failures++;
    end
    sender.gigabit = 1'b0;
    logger.gigabit = 1'b0;
    #1000;
    sender.receive_frame("good", 70);
    #2000;
    expect_frame(3, 70, 1'b1);
    $display("rgmii_phy_test: %0d passed, %0d failed", failures == 0, failures != 0);
    $finish;
  end

endmodule
