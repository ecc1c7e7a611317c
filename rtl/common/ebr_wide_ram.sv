// Block RAM of up to 512 words in 36-bit cells, one write port and one read port, read in one cycle
module ebr_wide_ram #(
  parameter int WIDTH  = 36,
  parameter int ADDR_W = 9
) (
  input  logic              write_clk,
  input  logic              write,
  input  logic [ADDR_W-1:0] write_address,
  input  logic [WIDTH-1:0]  write_data,
  input  logic              read_clk,
  input  logic              read_enable,
  input  logic [ADDR_W-1:0] read_address,
  output logic [WIDTH-1:0]  read_data
);

  // A read of the word written in the same cycle is undefined in the block RAM, so
  // the user must keep the two ports apart or never use such a read.
  if (ADDR_W > 9) begin : g_depth_check
    $error("ebr_wide_ram holds at most 512 words");
  end

`ifdef EBR_CELLS
  // The cells run without their output register, so a read takes one cycle, and the
  // data leaves 4.26 ns after the read clock and wants a register close by.
  localparam int CELLS = (WIDTH + 35) / 36;

  logic [CELLS*36-1:0] write_all, read_all;
  logic [13:0]         write_pins, read_pins;

  // In the 512 x 36 mode the word address sits on bits 13 to 5, and bits 3 to 0 of
  // the write port enable the four 9-bit bytes.
  assign write_all  = (CELLS*36)'(write_data);
  assign write_pins = {9'(write_address), 5'b01111};
  assign read_pins  = {9'(read_address), 5'b00000};
  assign read_data  = read_all[WIDTH-1:0];

  for (genvar c = 0; c < CELLS; c++) begin : g_cell
    logic [35:0] write_word, read_word;

    assign write_word = write_all[c*36 +: 36];
    assign read_all[c*36 +: 36] = read_word;

    DP16KD #(
      .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
      .REGMODE_A("NOREG"), .REGMODE_B("NOREG"),
      .RESETMODE("SYNC"), .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
      .GSR("DISABLED")
    ) ram (
      .CLKA(write_clk), .CEA(1'b1), .OCEA(1'b1), .WEA(write), .RSTA(1'b0),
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

      // in this mode the upper half of the word enters on the B data pins and
      // leaves on them, and the lower half leaves on the A pins
      .CLKB(read_clk), .CEB(read_enable), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADB13(read_pins[13]), .ADB12(read_pins[12]), .ADB11(read_pins[11]), .ADB10(read_pins[10]),
      .ADB9(read_pins[9]), .ADB8(read_pins[8]), .ADB7(read_pins[7]), .ADB6(read_pins[6]),
      .ADB5(read_pins[5]), .ADB4(read_pins[4]), .ADB3(read_pins[3]), .ADB2(read_pins[2]),
      .ADB1(read_pins[1]), .ADB0(read_pins[0]),
      .DIB17(write_word[35]), .DIB16(write_word[34]), .DIB15(write_word[33]), .DIB14(write_word[32]),
      .DIB13(write_word[31]), .DIB12(write_word[30]), .DIB11(write_word[29]), .DIB10(write_word[28]),
      .DIB9(write_word[27]), .DIB8(write_word[26]), .DIB7(write_word[25]), .DIB6(write_word[24]),
      .DIB5(write_word[23]), .DIB4(write_word[22]), .DIB3(write_word[21]), .DIB2(write_word[20]),
      .DIB1(write_word[19]), .DIB0(write_word[18]),
      .DOA17(read_word[17]), .DOA16(read_word[16]), .DOA15(read_word[15]), .DOA14(read_word[14]),
      .DOA13(read_word[13]), .DOA12(read_word[12]), .DOA11(read_word[11]), .DOA10(read_word[10]),
      .DOA9(read_word[9]), .DOA8(read_word[8]), .DOA7(read_word[7]), .DOA6(read_word[6]),
      .DOA5(read_word[5]), .DOA4(read_word[4]), .DOA3(read_word[3]), .DOA2(read_word[2]),
      .DOA1(read_word[1]), .DOA0(read_word[0]),
      .DOB17(read_word[35]), .DOB16(read_word[34]), .DOB15(read_word[33]), .DOB14(read_word[32]),
      .DOB13(read_word[31]), .DOB12(read_word[30]), .DOB11(read_word[29]), .DOB10(read_word[28]),
      .DOB9(read_word[27]), .DOB8(read_word[26]), .DOB7(read_word[25]), .DOB6(read_word[24]),
      .DOB5(read_word[23]), .DOB4(read_word[22]), .DOB3(read_word[21]), .DOB2(read_word[20]),
      .DOB1(read_word[19]), .DOB0(read_word[18])
    );
  end
`else
  // behavioural model with the same cycle
  (* no_rw_check *) logic [WIDTH-1:0] memory [1 << ADDR_W];

  always_ff @(posedge write_clk) begin
    if (write) memory[write_address] <= write_data;
  end

  always_ff @(posedge read_clk) begin
    if (read_enable) read_data <= memory[read_address];
  end
`endif

endmodule
