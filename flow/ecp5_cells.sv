// Port lists of the ECP5 I/O cells that the RTL instantiates, for the SystemVerilog front end
(* blackbox *) module BB (input I, input T, output O, inout B); endmodule
(* blackbox *) module OFS1P3DX (input CD, input D, input SP, input SCLK, output Q); parameter GSR = "ENABLED"; endmodule
(* blackbox *) module OFS1P3BX (input PD, input D, input SP, input SCLK, output Q); parameter GSR = "ENABLED"; endmodule
(* blackbox *) module IFS1P3DX (input CD, input D, input SP, input SCLK, output Q); parameter GSR = "ENABLED"; endmodule
