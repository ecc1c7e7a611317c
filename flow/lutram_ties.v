// LUT RAM address bits tied to a constant take a used address bit instead
//
// A LUT RAM shallower than 16 words has its upper write and read address bits tied off,
// and nextpnr routes every such pin from one chip-wide constant driver. Driving a tied
// bit from the same used bit on both ports gives every word its own location, so the RAM
// reads the same, and the pin takes a net that already reaches the slice. The initial
// content moves with the words.

(* techmap_celltype = "TRELLIS_DPR16X4" *)
module lutram_ties (DI, WAD, WRE, WCK, RAD, DO);
  parameter WCKMUX = "WCK";
  parameter WREMUX = "WRE";
  parameter [63:0] INITVAL = 64'h0;
  parameter [3:0] _TECHMAP_CONSTMSK_WAD_ = 4'b0000;
  parameter [3:0] _TECHMAP_CONSTVAL_WAD_ = 4'b0000;
  parameter [3:0] _TECHMAP_CONSTMSK_RAD_ = 4'b0000;
  parameter [3:0] _TECHMAP_CONSTVAL_RAD_ = 4'b0000;

  input  [3:0] DI, WAD, RAD;
  input        WRE, WCK;
  output [3:0] DO;

  // tied alike on both ports, and used on both
  localparam [3:0] TIED = _TECHMAP_CONSTMSK_WAD_ & _TECHMAP_CONSTMSK_RAD_ &
                          ~(_TECHMAP_CONSTVAL_WAD_ ^ _TECHMAP_CONSTVAL_RAD_);
  localparam [3:0] USED = ~_TECHMAP_CONSTMSK_WAD_ & ~_TECHMAP_CONSTMSK_RAD_;
  localparam integer SOURCE = USED[0] ? 0 : USED[1] ? 1 : USED[2] ? 2 : USED[3] ? 3 : -1;
  localparam integer FROM = SOURCE < 0 ? 0 : SOURCE;

  // Word a sits at location p, where each tied bit of p repeats bit FROM of a.
  function [63:0] moved(input [63:0] init);
    integer location, bit_index;
    reg [3:0] address;
    reg       reachable;
    begin
      moved = 64'h0;
      for (location = 0; location < 16; location = location + 1) begin
        reachable = 1'b1;
        address   = location;
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1)
          if (TIED[bit_index]) begin
            if (address[bit_index] != address[FROM]) reachable = 1'b0;
            address[bit_index] = _TECHMAP_CONSTVAL_WAD_[bit_index];
          end
        if (reachable) moved[4 * location +: 4] = init[4 * address +: 4];
      end
    end
  endfunction

  wire _TECHMAP_FAIL_ = TIED == 4'b0000 || SOURCE < 0;

  wire [3:0] write_address, read_address;

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_bit
      assign write_address[index] = TIED[index] ? WAD[FROM] : WAD[index];
      assign read_address[index]  = TIED[index] ? RAD[FROM] : RAD[index];
    end
  endgenerate

  TRELLIS_DPR16X4 #(.WCKMUX(WCKMUX), .WREMUX(WREMUX), .INITVAL(moved(INITVAL)))
    _TECHMAP_REPLACE_ (.DI(DI), .WAD(write_address), .WRE(WRE), .WCK(WCK), .RAD(read_address), .DO(DO));
endmodule
