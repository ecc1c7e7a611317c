// Gray count crossing: the far count tracks the source within a few cycles, also right after either reset
`timescale 1ns/1ps
module tb_gray_count_sync;

  localparam int WIDTH  = 61;
  localparam int LAG    = 5;
  localparam int STAGES = 2;

  logic src_clk = 0, dst_clk = 0, src_rst = 1, dst_rst = 1;
  logic [WIDTH-1:0] src_count, dst_count, staged_count;

  gray_count_sync #(.WIDTH(WIDTH)) dut (
    .src_clk, .src_rst, .src_count, .dst_clk, .dst_rst, .dst_count
  );

  // The time base's copy, with two source registers in front of the Gray
  // register, may trail by two far edges more.
  gray_count_sync #(.WIDTH(WIDTH), .SOURCE_STAGES(STAGES)) staged (
    .src_clk, .src_rst, .src_count, .dst_clk, .dst_rst, .dst_count(staged_count)
  );

  always #4.0   src_clk = ~src_clk;
  always #5.882 dst_clk = ~dst_clk;

  // The source count starts far from zero, so that a false zero stands out, and
  // 3,000 steps below a carry into bit 32, so that the run crosses the decode's
  // 16-bit chunk boundaries with set bits in every chunk above.
  localparam logic [WIDTH-1:0] START = 61'h0AAA_AAAA_FFFF_F448;

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) src_count <= START;
    else         src_count <= src_count + 1'b1;
  end

  // Samples of the source count taken at the far edges give the oldest value
  // the far count may still show. Checks pause while the source is in reset
  // and for LAG + 2 far cycles after it.
  logic [WIDTH-1:0] history [LAG + 2];
  int quiet = LAG + 2;
  int checks = 0, errors = 0, past_carry = 0;

  always @(posedge dst_clk) begin
    if (src_rst) quiet = LAG + 2;
    else if (quiet > 0) quiet--;

    if (!dst_rst && quiet == 0) begin
      checks++;
      if (dst_count[32]) past_carry++;
      if (dst_count < history[LAG-1] || dst_count > src_count) begin
        errors++;
        if (errors <= 10) $display("ERROR %0t: far count %0d outside [%0d, %0d]", $time, dst_count,
                                   history[LAG-1], src_count);
      end
      if (staged_count < history[LAG+1] || staged_count > dst_count) begin
        errors++;
        if (errors <= 10) $display("ERROR %0t: staged count %0d outside [%0d, %0d]", $time, staged_count,
                                   history[LAG+1], dst_count);
      end
    end

    for (int i = LAG + 1; i > 0; i--) history[i] = history[i-1];
    history[0] = src_count;
  end

  task automatic hold_reset(input bit source_side, input int cycles);
    if (source_side) src_rst = 1; else dst_rst = 1;
    repeat (cycles) @(posedge dst_clk);
    #1;
    if (source_side) src_rst = 0; else dst_rst = 0;
  endtask

  // first far edge after a far reset
  int released_checks = 0;

  task automatic far_reset_check(input int cycles);
    hold_reset(1'b0, cycles);
    @(posedge dst_clk);
    #1;
    released_checks++;
    if (dst_count < history[LAG-1] || staged_count < history[LAG+1]) begin
      errors++;
      $display("ERROR %0t: far counts %0d and %0d after far reset, source near %0d", $time, dst_count,
               staged_count, src_count);
    end
  endtask

  initial begin
    #100;
    src_rst = 0;
    #200;
    dst_rst = 0;
    repeat (2000) @(posedge dst_clk);

    // far side resets of several lengths
    for (int n = 0; n < 8; n++) begin
      far_reset_check(4 + 7 * n);
      repeat (300) @(posedge dst_clk);
    end

    // source resets, alone and overlapping a far reset
    hold_reset(1'b1, 20);
    repeat (500) @(posedge dst_clk);
    fork
      hold_reset(1'b1, 30);
      far_reset_check(45);
    join
    repeat (500) @(posedge dst_clk);
    if (src_count <= START || dst_count <= START || past_carry < 1000) begin
      errors++;
      $display("ERROR: counts did not run after the resets, or %0d checks past the carry into bit 32", past_carry);
    end

    $display("tb_gray_count_sync: %0d checks, %0d after far resets, %0d errors", checks, released_checks, errors);
    if (errors == 0 && checks > 4000 && released_checks == 9) $display("tb_gray_count_sync: passed");
    else                                                      $display("tb_gray_count_sync: FAILED");
    $finish;
  end

endmodule
