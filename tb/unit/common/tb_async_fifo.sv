// Dual-clock FIFO under one-sided resets: no word from before a reset may come out after it
`timescale 1ns/1ps
module tb_async_fifo;

  logic wr_clk = 0, rd_clk = 0, wr_rst = 1, rd_rst = 1;
  logic wr_valid, wr_ready, rd_valid, rd_ready, up_wr, up_rd;
  logic [31:0] wr_data, rd_data;
  logic [4:0] wr_level;

  async_fifo #(.WIDTH(32), .ADDR_W(4)) dut (
    .wr_clk, .wr_rst, .wr_valid, .wr_ready, .wr_data, .wr_level,
    .rd_clk, .rd_rst, .rd_valid, .rd_ready, .rd_data, .link_up_wr(up_wr), .link_up_rd(up_rd)
  );

  real wr_half = 3.75, rd_half = 20.0;
  always #(wr_half) wr_clk = ~wr_clk;
  always #(rd_half) rd_clk = ~rd_clk;

  // generation changes at every reset of either side
  int generation = 0;
  int sequence_number = 0;
  int received = 0, errors = 0;
  int expected_next = 0;

  assign wr_data = {generation[7:0], sequence_number[23:0]};

  always_ff @(posedge wr_clk) begin
    wr_valid <= $urandom_range(0, 3) != 0;
    if (wr_valid && wr_ready) sequence_number <= sequence_number + 1;
  end

  always_ff @(posedge rd_clk) begin
    rd_ready <= $urandom_range(0, 2) != 0;
    if (rd_valid && rd_ready) begin
      received <= received + 1;
      if (rd_data[31:24] != generation[7:0] || int'(rd_data[23:0]) < expected_next) begin
        errors <= errors + 1;
        $display("ERROR %0t: read %h in generation %0d, expected at least %0d", $time, rd_data,
                 generation, expected_next);
      end
      expected_next <= int'(rd_data[23:0]) + 1;
    end
  end

  task automatic pulse_reset(input bit write_side, input int ns);
    generation++;
    if (write_side) wr_rst = 1; else rd_rst = 1;
    #(ns);
    if (write_side) @(posedge wr_clk); else @(posedge rd_clk);
    if (write_side) wr_rst = 0; else rd_rst = 0;
  endtask

  initial begin
    wr_valid = 0;
    rd_ready = 0;
    #100 wr_rst = 0; rd_rst = 0;
    for (int round = 0; round < 40; round++) begin
      // Every clock edge falls on a multiple of 0.25 ns. A reset that starts
      // on an edge races the read check there, so we start it 0.1 ns off.
      #($urandom_range(2000, 9000) + 0.1);
      wr_half = $urandom_range(0, 1) ? 3.75 : 20.0;
      rd_half = $urandom_range(0, 1) ? 4.0 : 20.0;
      pulse_reset($urandom_range(0, 1), 1300);
    end
    #5000;
    if (received < 1000) begin
      errors++;
      $display("ERROR: only %0d words received", received);
    end
    $display("async_fifo: %0d words, %0d resets", received, generation);
    $display("tb_async_fifo: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
