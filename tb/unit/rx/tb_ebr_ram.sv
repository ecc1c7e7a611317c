// Unit testbench of ebr_ram: the behavioural form against the block RAM cell model, cycle by cycle
`timescale 1ns/1ps
module tb_ebr_ram;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  always #4 clk = ~clk;

  // stimulus, driven on the falling edge
  logic        write = 1'b0, hold_enable = 1'b1, hold_reset = 1'b0;
  logic [9:0]  write_address = '0, read_address = '0;
  logic [17:0] write_word = '0;

  // both forms of the wrapper
  logic [15:0] behavioural_data, cell_data;

  ebr_ram behavioural (
    .clk, .write, .write_address, .write_data(write_word[15:0]), .read_address, .read_data(behavioural_data)
  );

  ebr_ram_cells cells (
    .clk, .write, .write_address, .write_data(write_word[15:0]), .read_address, .read_data(cell_data)
  );

  // The wrapper ties OCEB high and RSTB low, so a cell of its own takes them
  // from the stimulus here, with all 18 bits.
  logic [13:0] write_pins, read_pins;
  logic [17:0] direct_data;

  assign write_pins = {write_address, 4'b0011};
  assign read_pins  = {read_address, 4'b0000};

  DP16KD #(
    .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_B("OUTREG"), .RESETMODE("SYNC"), .GSR("DISABLED")
  ) direct (
    .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(write), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .ADA13(write_pins[13]), .ADA12(write_pins[12]), .ADA11(write_pins[11]), .ADA10(write_pins[10]),
    .ADA9(write_pins[9]), .ADA8(write_pins[8]), .ADA7(write_pins[7]), .ADA6(write_pins[6]),
    .ADA5(write_pins[5]), .ADA4(write_pins[4]), .ADA3(write_pins[3]), .ADA2(write_pins[2]),
    .ADA1(write_pins[1]), .ADA0(write_pins[0]),
    .DIA17(write_word[17]), .DIA16(write_word[16]), .DIA15(write_word[15]), .DIA14(write_word[14]),
    .DIA13(write_word[13]), .DIA12(write_word[12]), .DIA11(write_word[11]), .DIA10(write_word[10]),
    .DIA9(write_word[9]), .DIA8(write_word[8]), .DIA7(write_word[7]), .DIA6(write_word[6]),
    .DIA5(write_word[5]), .DIA4(write_word[4]), .DIA3(write_word[3]), .DIA2(write_word[2]),
    .DIA1(write_word[1]), .DIA0(write_word[0]),
    .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
    .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),

    .CLKB(clk), .CEB(1'b1), .OCEB(hold_enable), .WEB(1'b0), .RSTB(hold_reset),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(read_pins[13]), .ADB12(read_pins[12]), .ADB11(read_pins[11]), .ADB10(read_pins[10]),
    .ADB9(read_pins[9]), .ADB8(read_pins[8]), .ADB7(read_pins[7]), .ADB6(read_pins[6]),
    .ADB5(read_pins[5]), .ADB4(read_pins[4]), .ADB3(read_pins[3]), .ADB2(read_pins[2]),
    .ADB1(read_pins[1]), .ADB0(read_pins[0]),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
    .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
    .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .DOB17(direct_data[17]), .DOB16(direct_data[16]), .DOB15(direct_data[15]), .DOB14(direct_data[14]),
    .DOB13(direct_data[13]), .DOB12(direct_data[12]), .DOB11(direct_data[11]), .DOB10(direct_data[10]),
    .DOB9(direct_data[9]), .DOB8(direct_data[8]), .DOB7(direct_data[7]), .DOB6(direct_data[6]),
    .DOB5(direct_data[5]), .DOB4(direct_data[4]), .DOB3(direct_data[3]), .DOB2(direct_data[2]),
    .DOB1(direct_data[1]), .DOB0(direct_data[0])
  );

  // reference: the word read at one edge leaves the output register at the next
  logic [17:0] shadow [1024];
  logic [17:0] plain_latch, plain_held, direct_latch, direct_held;

  always @(posedge clk) begin
    if (write) shadow[write_address] <= write_word;
    plain_latch  <= shadow[read_address];
    plain_held   <= plain_latch;
    direct_latch <= hold_reset ? '0 : shadow[read_address];
    if (hold_reset)       direct_held <= '0;
    else if (hold_enable) direct_held <= direct_latch;
  end

  // results
  int passed = 0;
  int failed = 0;

  task automatic compare(int cycle);
    if (behavioural_data === cell_data && cell_data === plain_held[15:0] && direct_data === direct_held) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL cycle %0d: behavioural %h, cell %h, expected %h; direct %h, expected %h",
                 cycle, behavioural_data, cell_data, plain_held[15:0], direct_data, direct_held);
    end
  endtask

  // Every word is written first, so both forms and the reference hold the same
  // content before the first compare. A read never meets a write to its word,
  // because the block RAM leaves that case open.
  initial begin
    write = 1'b1;
    for (int address = 0; address < 1024; address++) begin
      @(negedge clk);
      write_address = 10'(address);
      write_word    = 18'($urandom);
      read_address  = 10'(address + 512);
    end
    @(negedge clk);
    write = 1'b0;
    repeat (3) @(negedge clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      compare(cycle);
      write         = $urandom_range(1, 0) == 1;
      write_address = 10'($urandom);
      write_word    = 18'($urandom);
      read_address  = $urandom_range(3, 0) == 0 ? write_address + 10'd1 : 10'($urandom);
      if (write && read_address == write_address) read_address = read_address + 10'd1;
      hold_enable = $urandom_range(7, 0) != 0;
      hold_reset  = $urandom_range(31, 0) == 0;
    end

    $display("tb_ebr_ram: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
