// Random writes and reads on the RTL and the mapped netlist side by side
`timescale 1ns/1ps
module lutram_bench;
  reg        clk = 1'b0;
  reg  [3:0] write_address, read_address, write_enable;
  reg  [7:0] write_data;
  wire [31:0] expected, mapped;
  integer cycle, errors;

  lutram_depths reference (.clk(clk), .write_address(write_address), .read_address(read_address),
    .write_data(write_data), .write_enable(write_enable), .read_two(expected[7:0]),
    .read_four(expected[15:8]), .read_eight(expected[23:16]), .read_sixteen(expected[31:24]));

  lutram_depths_mapped netlist (.clk(clk), .write_address(write_address), .read_address(read_address),
    .write_data(write_data), .write_enable(write_enable), .read_two(mapped[7:0]),
    .read_four(mapped[15:8]), .read_eight(mapped[23:16]), .read_sixteen(mapped[31:24]));

  initial begin
    errors = 0;
    write_enable = 4'b0000;
    write_address = 4'd0;
    write_data = 8'd0;

    // initial content first, then random traffic
    for (cycle = 0; cycle < 16; cycle = cycle + 1) begin
      read_address = cycle;
      #1;
      if (expected !== mapped) begin
        errors = errors + 1;
        $display("lutram: initial word %0d reads %h, expected %h", cycle, mapped, expected);
      end
    end

    for (cycle = 0; cycle < 4000; cycle = cycle + 1) begin
      write_address = $random;
      read_address  = $random;
      write_data    = $random;
      write_enable  = cycle < 200 ? 4'b0000 : $random;
      #4 clk = 1'b1;
      #1;
      if (expected !== mapped) begin
        errors = errors + 1;
        if (errors < 10) $display("lutram: cycle %0d address %0d reads %h, expected %h",
                                  cycle, read_address, mapped, expected);
      end
      #4 clk = 1'b0;
    end

    if (errors == 0) $display("lutram: passed");
    else $display("lutram: %0d mismatches", errors);
    $finish;
  end
endmodule
