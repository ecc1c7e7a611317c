// Clause 22 management frames on one of two MDIO buses.
// MDC runs at clk / 24 (2.5 MHz from 60 MHz) only while a frame is in progress.
// We change MDIO on the falling edge of MDC and sample the PHY's read data just
// before the next rising edge, which leaves the PHY its 300 ns output delay.
module mdio_master (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        write,
  input  logic        bus,
  input  logic [4:0]  phy_addr,
  input  logic [4:0]  reg_addr,
  input  logic [15:0] wdata,
  output logic        busy,
  output logic [15:0] rdata,

  output logic [1:0]  mdc,
  inout  wire  [1:0]  mdio
);

  localparam int HALF_PERIOD = 12;
  localparam int FRAME_BITS = 64;
  localparam int READ_RELEASE = 46;
  localparam int READ_DATA = 48;

  // pads
  logic [1:0] mdio_out, mdio_oe, mdio_in;

  // The pads go in for any synthesis, out of context too, where a tristate
  // inside the unit could not be mapped.
`ifdef SYNTHESIS
  for (genvar i = 0; i < 2; i++) begin : g_pad
    BB pad (.I(mdio_out[i]), .T(!mdio_oe[i]), .O(mdio_in[i]), .B(mdio[i]));
  end
`else
  for (genvar i = 0; i < 2; i++) begin : g_pad
    assign mdio[i]    = mdio_oe[i] ? mdio_out[i] : 1'bz;
    assign mdio_in[i] = mdio[i];
  end
`endif

  logic [1:0] mdio_sync;

  sync_bits #(.WIDTH(2), .RESET_VALUE(2'b11)) sync_in (.clk(clk), .rst(rst), .d(mdio_in), .q(mdio_sync));

  // frame sequencing
  logic [FRAME_BITS-1:0] frame;
  logic [6:0]            bit_index;
  logic [4:0]            tick;
  logic                  selected_bus, reading, clock_high, drive;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy         <= 1'b0;
      rdata        <= '0;
      bit_index    <= '0;
      tick         <= '0;
      selected_bus <= 1'b0;
      reading      <= 1'b0;
      clock_high   <= 1'b0;
      drive        <= 1'b0;
    end else if (!busy) begin
      if (start) begin
        busy         <= 1'b1;
        selected_bus <= bus;
        reading      <= !write;
        bit_index    <= '0;
        tick         <= 5'(HALF_PERIOD);
        clock_high   <= 1'b0;
        drive        <= 1'b1;
      end
    end else begin
      tick <= tick == 5'(2 * HALF_PERIOD - 1) ? '0 : tick + 1'b1;

      if (tick == 5'(2 * HALF_PERIOD - 1)) begin
        clock_high <= bit_index != 7'(FRAME_BITS);
        if (reading && bit_index >= 7'(READ_DATA) && bit_index < 7'(FRAME_BITS))
          rdata <= {rdata[14:0], mdio_sync[selected_bus]};
      end

      if (tick == 5'(HALF_PERIOD - 1)) clock_high <= 1'b0;

      if (tick == 5'(HALF_PERIOD - 1) && clock_high) begin
        bit_index <= bit_index + 1'b1;
        if (reading && bit_index + 1'b1 == 7'(READ_RELEASE)) drive <= 1'b0;
        if (bit_index + 1'b1 == 7'(FRAME_BITS)) begin
          busy  <= 1'b0;
          drive <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!busy && start) begin
      frame <= {32'hFFFF_FFFF, 2'b01, write ? 2'b01 : 2'b10, phy_addr, reg_addr,
                write ? 2'b10 : 2'b11, write ? wdata : 16'hFFFF};
    end else if (busy && tick == 5'(HALF_PERIOD - 1) && clock_high) begin
      frame <= {frame[FRAME_BITS-2:0], 1'b1};
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_bus
    assign mdc[i]      = clock_high && selected_bus == i;
    assign mdio_oe[i]  = busy && drive && selected_bus == i;
    assign mdio_out[i] = frame[FRAME_BITS-1];
  end

endmodule
