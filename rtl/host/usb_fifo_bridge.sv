// Byte pipe between the USB bridge's synchronous FIFO and the command decoder.
// Every pin is registered, so the bridge flags we act on are one cycle old. Reads
// stop early enough that the bytes still in flight fit the receive buffer, and
// writes offer a byte only every second cycle, so a byte refused by TXE_N is known
// before the next one is put on the pins.
module usb_fifo_bridge (
  input  logic       clk,
  input  logic       rst,

  inout  wire  [7:0] usb_d,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,

  output logic       rx_valid,
  input  logic       rx_ready,
  output logic [7:0] rx_data,

  input  logic       tx_valid,
  output logic       tx_ready,
  input  logic [7:0] tx_data
);

  localparam int RX_DEPTH = 16;
  localparam int TX_DEPTH = 8;
  localparam int RX_STOP_LEVEL = RX_DEPTH - 4;

  // data pads
  logic [7:0] d_out, d_in;
  logic       d_oe;

  // The pads go in for any synthesis, out of context too, where a tristate
  // inside the unit could not be mapped.
`ifdef SYNTHESIS
  for (genvar i = 0; i < 8; i++) begin : g_pad
    BB pad (.I(d_out[i]), .T(!d_oe), .O(d_in[i]), .B(usb_d[i]));
  end
`else
  assign usb_d = d_oe ? d_out : 8'hzz;
  assign d_in  = usb_d;
`endif

  // input samples
  logic       rxf_n_q, txe_n_q, read_strobe_q, write_strobe_q;
  logic [7:0] d_in_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rxf_n_q        <= 1'b1;
      txe_n_q        <= 1'b1;
      read_strobe_q  <= 1'b0;
      write_strobe_q <= 1'b0;
    end else begin
      rxf_n_q        <= usb_rxf_n;
      txe_n_q        <= usb_txe_n;
      read_strobe_q  <= !usb_rd_n;
      write_strobe_q <= !usb_wr_n;
    end
  end

  always_ff @(posedge clk) begin
    d_in_q <= d_in;
  end

  logic byte_received, byte_sent;
  assign byte_received = read_strobe_q && !rxf_n_q;
  assign byte_sent     = write_strobe_q && !txe_n_q;

  // receive buffer
  logic [7:0] rx_mem [RX_DEPTH];
  logic [4:0] rx_wr_ptr, rx_rd_ptr, rx_level;

  assign rx_level = rx_wr_ptr - rx_rd_ptr;
  assign rx_valid = rx_level != 0;
  assign rx_data  = rx_mem[rx_rd_ptr[3:0]];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rx_wr_ptr <= '0;
      rx_rd_ptr <= '0;
    end else begin
      if (byte_received) rx_wr_ptr <= rx_wr_ptr + 1'b1;
      if (rx_valid && rx_ready) rx_rd_ptr <= rx_rd_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (byte_received) rx_mem[rx_wr_ptr[3:0]] <= d_in_q;
  end

  // transmit buffer
  logic [7:0] tx_mem [TX_DEPTH];
  logic [3:0] tx_wr_ptr, tx_rd_ptr, tx_level;

  assign tx_level = tx_wr_ptr - tx_rd_ptr;
  assign tx_ready = tx_level != TX_DEPTH[3:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tx_wr_ptr <= '0;
      tx_rd_ptr <= '0;
    end else begin
      if (tx_valid && tx_ready) tx_wr_ptr <= tx_wr_ptr + 1'b1;
      if (byte_sent) tx_rd_ptr <= tx_rd_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_valid && tx_ready) tx_mem[tx_wr_ptr[2:0]] <= tx_data;
  end

  // bus sequencing
  typedef enum logic [1:0] {IDLE, READ_TURN, READ, WRITE} bus_state_e;
  bus_state_e state;

  logic [5:0] burst_count;
  logic       oe_n_before, prefer_write;
  logic       rx_room, tx_pending, rx_pending, write_in_flight;
  logic [3:0] tx_unsent;

  assign rx_room         = rx_level < RX_STOP_LEVEL[4:0];
  assign tx_unsent       = tx_level - {3'd0, byte_sent};
  assign tx_pending      = tx_level != 0;
  assign rx_pending      = !rxf_n_q;
  assign write_in_flight = !usb_wr_n;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= IDLE;
      usb_oe_n     <= 1'b1;
      usb_rd_n     <= 1'b1;
      usb_wr_n     <= 1'b1;
      d_oe         <= 1'b0;
      d_out        <= '0;
      burst_count  <= '0;
      oe_n_before  <= 1'b1;
      prefer_write <= 1'b0;
    end else begin
      oe_n_before <= usb_oe_n;

      case (state)
        // D is driven only once OE_N has been high for two whole cycles, one
        // more than the bridge asks, to leave margin for its output turn-off time.
        IDLE: begin
          burst_count <= '0;
          if (tx_pending && (prefer_write || !(rx_pending && rx_room))) begin
            if (usb_oe_n && oe_n_before) begin
              d_oe         <= 1'b1;
              prefer_write <= 1'b0;
              state        <= WRITE;
            end
          end else if (rx_pending && rx_room) begin
            usb_oe_n <= 1'b0;
            state    <= READ_TURN;
          end
        end

        READ_TURN: begin
          usb_rd_n <= 1'b0;
          state    <= READ;
        end

        READ: begin
          burst_count <= burst_count + 1'b1;
          if (!rx_pending || !rx_room || (tx_pending && burst_count == 6'd63)) begin
            usb_rd_n     <= 1'b1;
            usb_oe_n     <= 1'b1;
            prefer_write <= tx_pending;
            state        <= IDLE;
          end
        end

        WRITE: begin
          // A byte goes out only after the previous one has been resolved
          // against TXE_N, never in two consecutive cycles.
          usb_wr_n <= 1'b1;
          if (usb_wr_n && !txe_n_q && tx_unsent != 0 && !(rx_pending && burst_count == 6'd63)) begin
            usb_wr_n    <= 1'b0;
            d_out       <= tx_mem[tx_rd_ptr[2:0] + {2'd0, byte_sent}];
            burst_count <= burst_count + 1'b1;
          end else if (!write_in_flight &&
                       (tx_unsent == 0 || txe_n_q || (rx_pending && burst_count == 6'd63))) begin
            d_oe  <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
