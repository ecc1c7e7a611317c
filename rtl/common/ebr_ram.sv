// 1024-word block RAM with one write and one read port, read through its output register in two cycles
module ebr_ram #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             write,
  input  logic [9:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic [9:0]       read_address,
  output logic [WIDTH-1:0] read_data
);

  // A read of the word written in the same cycle is undefined in the block RAM, so
  // the user must keep the two ports apart.
  if (WIDTH > 18) begin : g_width_check
    $error("ebr_ram holds at most 18 bits a word");
  end

`ifdef EBR_CELLS
  // yosys never maps onto the output register, so synthesis builds the cell itself
  logic [17:0] write_word, read_word;
  logic [13:0] write_pins, read_pins;

  // In the 1024 x 18 mode the word address sits on bits 13 to 4, and bits 1 and 0 of
  // the write port enable the two 9-bit bytes.
  assign write_word = 18'(write_data);
  assign write_pins = {write_address, 4'b0011};
  assign read_pins  = {read_address, 4'b0000};
  assign read_data  = read_word[WIDTH-1:0];

  DP16KD #(
    .DATA_WIDTH_A(18), .DATA_WIDTH_B(18),
    .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"), .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
    .GSR("DISABLED")
  ) ram (
    .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(write), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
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

    .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(read_pins[13]), .ADB12(read_pins[12]), .ADB11(read_pins[11]), .ADB10(read_pins[10]),
    .ADB9(read_pins[9]), .ADB8(read_pins[8]), .ADB7(read_pins[7]), .ADB6(read_pins[6]),
    .ADB5(read_pins[5]), .ADB4(read_pins[4]), .ADB3(read_pins[3]), .ADB2(read_pins[2]),
    .ADB1(read_pins[1]), .ADB0(read_pins[0]),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
    .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
    .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .DOB17(read_word[17]), .DOB16(read_word[16]), .DOB15(read_word[15]), .DOB14(read_word[14]),
    .DOB13(read_word[13]), .DOB12(read_word[12]), .DOB11(read_word[11]), .DOB10(read_word[10]),
    .DOB9(read_word[9]), .DOB8(read_word[8]), .DOB7(read_word[7]), .DOB6(read_word[6]),
    .DOB5(read_word[5]), .DOB4(read_word[4]), .DOB3(read_word[3]), .DOB2(read_word[2]),
    .DOB1(read_word[1]), .DOB0(read_word[0])
  );
`else
  // behavioural model with the same two cycles
  (* no_rw_check *) logic [WIDTH-1:0] memory [1024];
  logic [WIDTH-1:0] read_latch;

  always_ff @(posedge clk) begin
    if (write) memory[write_address] <= write_data;
    read_latch <= memory[read_address];
    read_data  <= read_latch;
  end
`endif

endmodule
