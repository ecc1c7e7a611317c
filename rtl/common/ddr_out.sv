// Output DDR register: d_rise leaves in the first half of the cycle, d_fall in the second
module ddr_out (
  input  logic clk,
  input  logic d_rise,
  input  logic d_fall,
  output logic q
);

`ifdef IO_CELLS
  ODDRX1F oddr (.SCLK(clk), .RST(1'b0), .D0(d_rise), .D1(d_fall), .Q(q));
`else
  // behavioural model with the cell's one-cycle input register
  logic rise_hold, fall_hold;

  always_ff @(posedge clk) begin
    rise_hold <= d_rise;
    fall_hold <= d_fall;
  end

  assign q = clk ? rise_hold : fall_hold;
`endif

endmodule
