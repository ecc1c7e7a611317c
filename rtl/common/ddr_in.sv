// Input DDR register: q_rise from a rising edge, q_fall from the falling edge after it
module ddr_in (
  input  logic clk,
  input  logic d,
  output logic q_rise,
  output logic q_fall
);

`ifdef IO_CELLS
  IDDRX1F iddr (.D(d), .SCLK(clk), .RST(1'b0), .Q0(q_rise), .Q1(q_fall));
`else
  // behavioural model, both outputs updated on the rising edge as the cell does
  logic fall_sample, rise_sample;

  always_ff @(negedge clk) fall_sample <= d;
  always_ff @(posedge clk) rise_sample <= d;

  always_ff @(posedge clk) begin
    q_rise <= rise_sample;
    q_fall <= fall_sample;
  end
`endif

endmodule
