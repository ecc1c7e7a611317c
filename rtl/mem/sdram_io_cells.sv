// Black boxes for the ECP5 I/O cells that the synthesis cell library does not declare
`ifdef IO_CELLS

(* blackbox *)
module OFS1P3DX (input logic D, input logic SP, input logic SCLK, input logic CD, output logic Q);
endmodule

(* blackbox *)
module OFS1P3BX (input logic D, input logic SP, input logic SCLK, input logic PD, output logic Q);
endmodule

(* blackbox *)
module IFS1P3DX (input logic D, input logic SP, input logic SCLK, input logic CD, output logic Q);
endmodule

(* blackbox *)
module BB (input logic I, input logic T, output logic O, inout wire B);
endmodule

`endif
