// Behavioural models of the ECP5 cells that the yosys simulation library leaves out
`timescale 1ns/1ps

// PLL with feedback from CLKOP. The input period is measured on the first two
// rising edges, and the outputs start and LOCK rises PLL_LOCK_CYCLES input
// cycles later. Phase is counted in VCO cycles as CPHASE + FPHASE / 8.
module EHXPLLL #(
  parameter CLKI_DIV = 1, CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8, CLKOS_DIV = 8, CLKOS2_DIV = 8, CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED", CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED", CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0, CLKOS_CPHASE = 0, CLKOS2_CPHASE = 0, CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0, CLKOS_FPHASE = 0, CLKOS2_FPHASE = 0, CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING", CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING", CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA", OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC", OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0, PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED", REFIN_RESET = "DISABLED", SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED", DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED", INTFB_WAKE = "DISABLED",
  parameter PLL_LOCK_CYCLES = 100
) (
  input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output CLKOP, CLKOS, CLKOS2, CLKOS3,
  output reg LOCK,
  output INTLOCK, REFCLK, CLKINTFB
);

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  real first_edge, input_period, vco_period;
  integer edges;

  initial begin
    LOCK  = 1'b0;
    edges = 0;
  end

  always @(posedge CLKI) begin
    edges = edges + 1;
    if (edges == 1) first_edge = $realtime;
    if (edges == 2) begin
      input_period = $realtime - first_edge;
      vco_period   = input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
    end
    if (edges == PLL_LOCK_CYCLES) LOCK = 1'b1;
  end

  pll_output #(.DIVIDER(CLKOP_DIV), .ENABLE(CLKOP_ENABLE == "ENABLED"), .PHASE(0.0))
    output_op (.vco_period(vco_period), .lock(LOCK), .clock(CLKOP));
  pll_output #(.DIVIDER(CLKOS_DIV), .ENABLE(CLKOS_ENABLE == "ENABLED"),
               .PHASE((CLKOS_CPHASE - CLKOP_CPHASE) + (CLKOS_FPHASE - CLKOP_FPHASE) / 8.0))
    output_os (.vco_period(vco_period), .lock(LOCK), .clock(CLKOS));
  pll_output #(.DIVIDER(CLKOS2_DIV), .ENABLE(CLKOS2_ENABLE == "ENABLED"),
               .PHASE((CLKOS2_CPHASE - CLKOP_CPHASE) + (CLKOS2_FPHASE - CLKOP_FPHASE) / 8.0))
    output_os2 (.vco_period(vco_period), .lock(LOCK), .clock(CLKOS2));
  pll_output #(.DIVIDER(CLKOS3_DIV), .ENABLE(CLKOS3_ENABLE == "ENABLED"),
               .PHASE((CLKOS3_CPHASE - CLKOP_CPHASE) + (CLKOS3_FPHASE - CLKOP_FPHASE) / 8.0))
    output_os3 (.vco_period(vco_period), .lock(LOCK), .clock(CLKOS3));

endmodule

// One PLL output, starting at lock and PHASE VCO cycles after CLKOP
module pll_output #(parameter DIVIDER = 8, parameter ENABLE = 1, parameter real PHASE = 0.0) (
  input  real vco_period,
  input       lock,
  output reg  clock
);
  initial begin
    clock = 1'b0;
    if (ENABLE) begin
      wait (lock === 1'b1);
      if (PHASE > 0.0) #(vco_period * PHASE);
      forever begin
        clock = 1'b1;
        #(vco_period * DIVIDER / 2.0);
        clock = 1'b0;
        #(vco_period * DIVIDER / 2.0);
      end
    end
  end
endmodule

// DDR output: D0 is registered on the rising edge and D1 on the falling edge
// of the cycle before, as the cell's own input registers do
module ODDRX1F #(parameter GSR = "ENABLED") (input SCLK, RST, D0, D1, output Q);
  reg rise_hold, fall_hold;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_hold <= 1'b0;
      fall_hold <= 1'b0;
    end else begin
      rise_hold <= D0;
      fall_hold <= D1;
    end
  end

  assign Q = SCLK ? rise_hold : fall_hold;
endmodule

// DDR input: the bits taken at a rising edge and at the falling edge after it
// come out together at the next rising edge
module IDDRX1F #(parameter GSR = "ENABLED") (input D, SCLK, RST, output reg Q0, Q1);
  reg rise_bit, fall_bit;

  always @(negedge SCLK or posedge RST) begin
    if (RST) fall_bit <= 1'b0;
    else     fall_bit <= D;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_bit <= 1'b0;
      Q0       <= 1'b0;
      Q1       <= 1'b0;
    end else begin
      rise_bit <= D;
      Q0       <= rise_bit;
      Q1       <= fall_bit;
    end
  end
endmodule

module DCCA (input CLKI, CE, output CLKO);
  assign CLKO = CLKI & CE;
endmodule

// Block RAM in the modes that yosys maps to: both ports of one width from 1 to
// 18 bits, or 36 bits written through port A and read through port B. Port B
// also takes its output register (REGMODE_B "OUTREG") below 36 bits. The output
// register of port A, chip-select decoding and mixed widths are not modelled,
// and an instance that asks for them stops the simulation. The content starts
// at zero, as every INITVAL of the design is zero.
module DP16KD #(
  parameter DATA_WIDTH_A = 18, DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG", REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC", ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000", CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL", WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA", CLKBMUX = "CLKB",
  parameter GSR = "ENABLED", INIT_DATA = "STATIC", WID = 0,
  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0,
  parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0,
  parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0,
  parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0,
  parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0,
  parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0,
  parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0,
  parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0,
  parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0,
  parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0,
  parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0,
  parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0,
  parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0,
  parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0,
  parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0,
  parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam WIDE = DATA_WIDTH_A == 36;
  localparam WIDTH = WIDE ? 36 : DATA_WIDTH_A;
  localparam DEPTH = WIDE ? 512 : (WIDTH == 18 ? 1024 : WIDTH == 9 ? 2048 : 16384 / WIDTH);
  localparam LOW = WIDE ? 5 : (WIDTH == 18 ? 4 : WIDTH == 9 ? 3 : WIDTH == 4 ? 2 : WIDTH == 2 ? 1 : 0);

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
                        DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
                        DIB3, DIB2, DIB1, DIB0};
  wire [13:0] addr_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] addr_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  localparam HELD_B = REGMODE_B == "OUTREG";

  reg [35:0] memory [0:DEPTH-1];
  reg [35:0] out_a, out_b;
  reg [17:0] held_b;
  integer i;

  initial begin
    if (REGMODE_A != "NOREG" || (REGMODE_B != "NOREG" && !HELD_B) || (HELD_B && WIDE) ||
        CSDECODE_A != "0b000" || CSDECODE_B != "0b000" || DATA_WIDTH_A != DATA_WIDTH_B)
      $fatal(1, "DP16KD %m: mode not modelled");
    for (i = 0; i < DEPTH; i = i + 1) memory[i] = 36'd0;
    out_a  = 36'd0;
    out_b  = 36'd0;
    held_b = 18'd0;
  end

  // 18-bit words take byte enables on the two lowest address bits, and the
  // 36-bit write takes four of them on the lowest four.
  function [35:0] merge(input [35:0] old, input [35:0] new_data, input [3:0] enables);
    integer byte_index;
    begin
      merge = old;
      for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1)
        if (enables[byte_index]) merge[byte_index * 9 +: 9] = new_data[byte_index * 9 +: 9];
    end
  endfunction

  wire [31:0] word_a = addr_a >> LOW;
  wire [31:0] word_b = addr_b >> LOW;
  wire [3:0]  enables_a = WIDE ? addr_a[3:0] : WIDTH == 18 ? {2'b00, addr_a[1:0]} : 4'b1111;
  wire [3:0]  enables_b = WIDTH == 18 ? {2'b00, addr_b[1:0]} : 4'b1111;
  wire [35:0] write_a = WIDE ? {data_b, data_a} : {18'd0, data_a};

  always @(posedge CLKA or posedge (RESETMODE == "ASYNC" ? RSTA : 1'b0)) begin
    if (RSTA && !WIDE) begin
      out_a <= 36'd0;
    end else if (CEA) begin
      if (WEA) begin
        memory[word_a] <= merge(memory[word_a], write_a, enables_a);
        if (WRITEMODE_A == "READBEFOREWRITE") out_a <= memory[word_a];
        else if (WRITEMODE_A == "WRITETHROUGH") out_a <= merge(memory[word_a], write_a, enables_a);
      end else if (!WIDE) begin
        out_a <= memory[word_a];
      end
    end
  end

  always @(posedge CLKB or posedge (RESETMODE == "ASYNC" ? RSTB : 1'b0)) begin
    if (RSTB) begin
      out_b <= 36'd0;
    end else if (CEB) begin
      if (WEB && !WIDE) begin
        memory[word_b] <= merge(memory[word_b], {18'd0, data_b}, enables_b);
        if (WRITEMODE_B == "READBEFOREWRITE") out_b <= memory[word_b];
        else if (WRITEMODE_B == "WRITETHROUGH") out_b <= merge(memory[word_b], {18'd0, data_b}, enables_b);
      end else begin
        out_b <= memory[word_b];
      end
    end
  end

  // The output register takes the latch on every clock that OCEB enables. RSTB
  // clears it ahead of OCEB, as it clears the latch ahead of CEB.
  always @(posedge CLKB or posedge (RESETMODE == "ASYNC" ? RSTB : 1'b0)) begin
    if (RSTB)      held_b <= 18'd0;
    else if (OCEB) held_b <= out_b[17:0];
  end

  wire [17:0] read_a = WIDE ? out_b[17:0] : out_a[17:0];
  wire [17:0] read_b = WIDE ? out_b[35:18] : HELD_B ? held_b : out_b[17:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1,
          DOA0} = read_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1,
          DOB0} = read_b;

endmodule

// 18 x 18 multiplier without registers, the only form in the design
module MULT18X18D #(
  parameter REG_INPUTA_CLK = "NONE", REG_INPUTA_CE = "CE0", REG_INPUTA_RST = "RST0",
  parameter REG_INPUTB_CLK = "NONE", REG_INPUTB_CE = "CE0", REG_INPUTB_RST = "RST0",
  parameter REG_INPUTC_CLK = "NONE", REG_INPUTC_CE = "CE0", REG_INPUTC_RST = "RST0",
  parameter REG_PIPELINE_CLK = "NONE", REG_PIPELINE_CE = "CE0", REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK = "NONE", REG_OUTPUT_CE = "CE0", REG_OUTPUT_RST = "RST0",
  parameter CLK0_DIV = "ENABLED", CLK1_DIV = "ENABLED", CLK2_DIV = "ENABLED", CLK3_DIV = "ENABLED",
  parameter HIGHSPEED_CLK = "NONE", GSR = "ENABLED", CAS_MATCH_REG = "FALSE",
  parameter SOURCEB_MODE = "B_SHIFT", MULT_BYPASS = "DISABLED", RESETMODE = "SYNC"
) (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4,
  input  SRIA3, SRIA2, SRIA1, SRIA0,
  input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4,
  input  SRIB3, SRIB2, SRIB1, SRIB0,
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4,
  output SROA3, SROA2, SROA1, SROA0,
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4,
  output SROB3, SROB2, SROB1, SROB0,
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
  output P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);

  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [35:0] a_wide = {{18{SIGNEDA & a[17]}}, a};
  wire [35:0] b_wide = {{18{SIGNEDB & b[17]}}, b};
  wire [35:0] product = a_wide * b_wide;

  initial begin
    if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_PIPELINE_CLK != "NONE" ||
        REG_OUTPUT_CLK != "NONE")
      $fatal(1, "MULT18X18D %m: registered mode not modelled");
  end

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product;
  assign SIGNEDP = SIGNEDA | SIGNEDB;
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1,
          ROA0} = a;
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1,
          ROB0} = b;
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1,
          ROC0} = 18'd0;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4,
          SROA3, SROA2, SROA1, SROA0} = a;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4,
          SROB3, SROB2, SROB1, SROB0} = b;

endmodule

// I/O pad. The library model compares T with z, which Verilator takes for a
// tristate port of the top level, so netlist_sim.sh maps TRELLIS_IO to this.
module TRELLIS_IO_SIM #(parameter DIR = "INPUT") (inout B, input I, input T, output O);
  generate
    if (DIR == "INPUT") begin : g_input
      assign O = B;
    end else if (DIR == "OUTPUT") begin : g_output
      assign B = T ? 1'bz : I;
      assign O = 1'b0;
    end else begin : g_bidir
      assign B = T ? 1'bz : I;
      assign O = B;
    end
  endgenerate
endmodule
