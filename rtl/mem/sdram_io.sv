// I/O registers and pads of one SDRAM channel
module sdram_io
  import mem_pkg::*;
(
  input  logic        clk,
  input  logic        clk_shift,
  input  logic        rst,
  input  sdram_out_t  pins_out,
  output logic [31:0] dq_in,

  output logic        sdr_clk,
  output logic        sdr_cke,
  output logic        sdr_ras_n,
  output logic        sdr_cas_n,
  output logic        sdr_we_n,
  output logic [1:0]  sdr_ba,
  output logic [12:0] sdr_a,
  output logic [3:0]  sdr_dqm,
  inout  wire  [31:0] sdr_dq
);

  // The controller's own reset values reach the pins through the data inputs a
  // cycle after the reset, so the late reset of the I/O registers changes
  // nothing on the pins.
  logic rst_io;

  reset_copy io_reset (.clk(clk), .rst_in(rst), .rst_out(rst_io));

`ifdef IO_CELLS
  // SDRAM clock
  ODDRX1F clock_out (.SCLK(clk_shift), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdr_clk));

  // command and address
  OFS1P3DX cke_reg (.SCLK(clk), .SP(1'b1), .CD(rst_io), .D(pins_out.cke), .Q(sdr_cke));
  OFS1P3BX ras_reg (.SCLK(clk), .SP(1'b1), .PD(rst_io), .D(pins_out.ras_n), .Q(sdr_ras_n));
  OFS1P3BX cas_reg (.SCLK(clk), .SP(1'b1), .PD(rst_io), .D(pins_out.cas_n), .Q(sdr_cas_n));
  OFS1P3BX we_reg  (.SCLK(clk), .SP(1'b1), .PD(rst_io), .D(pins_out.we_n), .Q(sdr_we_n));

  for (genvar i = 0; i < 2; i++) begin : g_ba
    OFS1P3DX ba_reg (.SCLK(clk), .SP(1'b1), .CD(rst_io), .D(pins_out.ba[i]), .Q(sdr_ba[i]));
  end

  for (genvar i = 0; i < 13; i++) begin : g_a
    OFS1P3DX a_reg (.SCLK(clk), .SP(1'b1), .CD(rst_io), .D(pins_out.a[i]), .Q(sdr_a[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : g_dqm
    OFS1P3BX dqm_reg (.SCLK(clk), .SP(1'b1), .PD(rst_io), .D(pins_out.dqm[i]), .Q(sdr_dqm[i]));
  end

  // Data, with the output enable registered in each pad so the bus turns
  // around on the same edge as the data. The data registers keep the
  // enable's reset because the pad's IOLOGIC has one LSR for all of them.
  for (genvar i = 0; i < 32; i++) begin : g_dq
    logic out_bit, tristate, pad_in;

    OFS1P3DX out_reg (.SCLK(clk), .SP(1'b1), .CD(rst_io), .D(pins_out.dq[i]), .Q(out_bit));
    OFS1P3BX oe_reg  (.SCLK(clk), .SP(1'b1), .PD(rst_io), .D(~pins_out.dq_oe), .Q(tristate));
    BB       pad     (.I(out_bit), .T(tristate), .O(pad_in), .B(sdr_dq[i]));
    IFS1P3DX in_reg  (.SCLK(clk), .SP(1'b1), .CD(rst_io), .D(pad_in), .Q(dq_in[i]));
  end
`else
  // behavioural model of the same registers
  logic        clock_rise, clock_fall;
  logic [31:0] dq_out;
  logic        dq_drive;

  always_ff @(posedge clk_shift) begin
    clock_rise <= 1'b1;
    clock_fall <= 1'b0;
  end

  assign sdr_clk = clk_shift ? clock_rise : clock_fall;

  always_ff @(posedge clk or posedge rst_io) begin
    if (rst_io) begin
      {sdr_cke, sdr_ba, sdr_a, dq_out, dq_drive, dq_in} <= '0;
      {sdr_ras_n, sdr_cas_n, sdr_we_n, sdr_dqm}         <= '1;
    end else begin
      sdr_cke   <= pins_out.cke;
      sdr_ras_n <= pins_out.ras_n;
      sdr_cas_n <= pins_out.cas_n;
      sdr_we_n  <= pins_out.we_n;
      sdr_ba    <= pins_out.ba;
      sdr_a     <= pins_out.a;
      sdr_dqm   <= pins_out.dqm;
      dq_out    <= pins_out.dq;
      dq_drive  <= pins_out.dq_oe;
      dq_in     <= sdr_dq;
    end
  end

  assign sdr_dq = dq_drive ? dq_out : 32'bz;
`endif

endmodule
