// Unit testbench of ebr_wide_ram: the behavioural form against the 36-bit block RAM cell model, cycle by cycle
`timescale 1ns/1ps
module tb_ebr_wide_ram;

  // two cells, the second only partly used
  localparam int WIDTH  = 40;
  localparam int ADDR_W = 5;
  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  always #4 clk = ~clk;

  // stimulus, driven on the falling edge
  logic              write = 1'b0, read_enable = 1'b1;
  logic [ADDR_W-1:0] write_address = '0, read_address = '0;
  logic [WIDTH-1:0]  write_data = '0;
  logic [WIDTH-1:0]  behavioural_data, cell_data;

  ebr_wide_ram #(.WIDTH(WIDTH), .ADDR_W(ADDR_W)) behavioural (
    .write_clk(clk), .write, .write_address, .write_data,
    .read_clk(clk), .read_enable, .read_address, .read_data(behavioural_data)
  );

  ebr_wide_ram_cells #(.WIDTH(WIDTH), .ADDR_W(ADDR_W)) cells (
    .write_clk(clk), .write, .write_address, .write_data,
    .read_clk(clk), .read_enable, .read_address, .read_data(cell_data)
  );

  // reference: the word read at an enabled edge stays until the next one
  logic [WIDTH-1:0] shadow [1 << ADDR_W];
  logic [WIDTH-1:0] expected;

  always @(posedge clk) begin
    if (write) shadow[write_address] <= write_data;
    if (read_enable) expected <= shadow[read_address];
  end

  // results
  int passed = 0;
  int failed = 0;

  task automatic compare(int cycle);
    if (behavioural_data === expected && cell_data === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL cycle %0d: behavioural %h, cell %h, expected %h", cycle, behavioural_data, cell_data,
                 expected);
    end
  endtask

  // Every word is written first, so both forms and the reference hold the same
  // content before the first compare. A read never meets a write to its word,
  // because the block RAM leaves that case open.
  initial begin
    write = 1'b1;
    for (int address = 0; address < (1 << ADDR_W); address++) begin
      @(negedge clk);
      write_address = ADDR_W'(address);
      write_data    = {$urandom, $urandom};
      read_address  = ADDR_W'(address + 1);
    end
    @(negedge clk);
    write = 1'b0;
    repeat (3) @(negedge clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      compare(cycle);
      write         = $urandom_range(1, 0) == 1;
      write_address = ADDR_W'($urandom);
      write_data    = {$urandom, $urandom};
      read_address  = $urandom_range(3, 0) == 0 ? write_address + 1'b1 : ADDR_W'($urandom);
      if (write && read_address == write_address) read_address = read_address + 1'b1;
      read_enable   = $urandom_range(7, 0) != 0;
    end

    $display("tb_ebr_wide_ram: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
