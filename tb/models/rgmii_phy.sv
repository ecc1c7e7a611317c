// RGMII PHY model for one port: logs what the design sends and drives its receive side
`timescale 1ns/1ps
module rgmii_phy #(
  parameter int PORT = 0
) (
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd,
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic [63:0] now_ns
);

  localparam real CLOCK_DELAY_NS = 2.0;

  typedef struct {
    real       start_ns;
    real       end_ns;
    byte       data[$];
    bit        error;
    bit        cut;
  } tx_frame_t;

  // settings, changed by the testbench
  bit  gigabit     = 1'b1;
  bit  link        = 1'b1;
  bit  full_duplex = 1'b1;
  bit  clock_run   = 1'b1;
  bit  loopback    = 1'b0;
  real ppm         = 0.0;
  // Set by the testbench when a tx reset meets a frame on the wire. TXC stops
  // for the reset, so that frame ends late and short, and it is logged as cut.
  bit  tx_reset_cut = 1'b0;

  // results
  tx_frame_t sent[$];
  int        errors;
  int        looped;
  longint    rx_pause_end_tb[$];
  int        rx_pause_quanta[$];

  // time base and simulated time at each stop and restart of RXC
  longint    clock_stop_ns[$], clock_start_ns[$];
  real       clock_stop_sim[$], clock_start_sim[$];

  // receive stream, one entry per RXC cycle
  typedef struct packed {
    logic       first;
    logic       tail;
    logic       pause;
    logic       last;
    logic       dv;
    logic       er;
    logic [3:0] rise;
    logic [3:0] fall;
  } rx_cycle_t;

  rx_cycle_t rx_queue[$];
  int        pause_queued[$];

  // Every burst driven on the receive side, for the receive model. error_at is
  // a byte index counted from the first preamble byte, -1 for none, and the
  // times are the time base at the first and the last cycle on the pins.
  typedef struct {
    int     id;
    byte    data[$];
    bit     odd;
    bit     lead;
    int     error_at;
    bit     gigabit;
    longint start_ns;
    longint end_ns;
    real    start_sim;
  } rx_burst_t;

  rx_burst_t rx_pending[$];
  rx_burst_t rx_driven[$];
  event      rx_popped;

  initial begin
    rxc    = 1'b0;
    rx_ctl = 1'b0;
    rxd    = '0;
    errors = 0;
    looped = 0;
  end

  function automatic logic [3:0] status_nibble();
    return {full_duplex, gigabit ? 2'b10 : 2'b01, link};
  endfunction

  function automatic real period_ns();
    return (gigabit ? 8.0 : 40.0) * (1.0 + ppm * 1.0e-6);
  endfunction

  // receive clock and data
  // The PHY delays RXC by 2 ns, so data changes that long before each edge.
  initial begin
    rx_cycle_t current;
    real       half;
    #(1.0 + 0.37 * PORT);
    forever begin
      if (!clock_run) begin
        rxc    = 1'b0;
        rx_ctl = 1'b0;
        clock_stop_ns.push_back(longint'(now_ns));
        clock_stop_sim.push_back($realtime);
        wait (clock_run);
        clock_start_ns.push_back(longint'(now_ns));
        clock_start_sim.push_back($realtime);
      end

      half = period_ns() / 2.0;
      if (rx_queue.size() != 0) current = rx_queue.pop_front();
      else current = '{first: 1'b0, tail: 1'b0, pause: 1'b0, last: 1'b0, dv: 1'b0, er: 1'b0,
                       rise: status_nibble(), fall: status_nibble()};
      -> rx_popped;
      if (current.first && rx_pending.size() != 0) begin
        rx_pending[0].start_ns  = longint'(now_ns);
        rx_pending[0].start_sim = $realtime;
      end
      if (current.tail && rx_pending.size() != 0) begin
        rx_burst_t finished;
        finished = rx_pending.pop_front();
        finished.end_ns = longint'(now_ns);
        rx_driven.push_back(finished);
      end

      rx_ctl = current.dv;
      rxd    = current.rise;
      if (current.last && current.pause) begin
        rx_pause_end_tb.push_back(longint'(now_ns) + (gigabit ? 8 : 40));
        rx_pause_quanta.push_back(pause_queued.pop_front());
      end
      #(CLOCK_DELAY_NS);
      rxc = 1'b1;
      #(half - CLOCK_DELAY_NS);
      rx_ctl = current.dv ^ current.er;
      rxd    = current.fall;
      #(CLOCK_DELAY_NS);
      rxc = 1'b0;
      #(half - CLOCK_DELAY_NS);
    end
  end

  // frame bytes to RXC cycles
  // symbol_at counts cycles from the first preamble byte, nibbles at 100 Mb/s,
  // and may name the extra nibble.
  function automatic void queue_bytes(byte data[$], int symbol_at, bit extra_nibble, bit pause = 1'b0,
                                      int id = -1, bit lead = 1'b0);
    rx_cycle_t entry;
    rx_burst_t record;
    int        index;
    index = 0;
    if (lead) begin
      entry = '{first: 1'b1, tail: 1'b0, pause: 1'b0, last: 1'b0, dv: 1'b1, er: 1'b0, rise: 4'h5, fall: 4'h5};
      rx_queue.push_back(entry);
    end
    foreach (data[i]) begin
      if (gigabit) begin
        entry = '{first: i == 0, tail: 1'b0, pause: 1'b0, last: 1'b0, dv: 1'b1, er: index == symbol_at,
                  rise: data[i][3:0], fall: data[i][7:4]};
        rx_queue.push_back(entry);
        index++;
      end else begin
        entry = '{first: i == 0 && !lead, tail: 1'b0, pause: 1'b0, last: 1'b0, dv: 1'b1, er: index == symbol_at,
                  rise: data[i][3:0], fall: data[i][3:0]};
        rx_queue.push_back(entry);
        index++;
        entry = '{first: 1'b0, tail: 1'b0, pause: 1'b0, last: 1'b0, dv: 1'b1, er: index == symbol_at,
                  rise: data[i][7:4], fall: data[i][7:4]};
        rx_queue.push_back(entry);
        index++;
      end
    end
    rx_queue[rx_queue.size() - 1].last  = 1'b1;
    rx_queue[rx_queue.size() - 1].pause = pause;
    if (extra_nibble) begin
      entry = '{first: 1'b0, tail: 1'b0, pause: 1'b0, last: 1'b0, dv: 1'b1, er: index == symbol_at,
                rise: 4'hA, fall: 4'hA};
      rx_queue.push_back(entry);
    end
    rx_queue[rx_queue.size() - 1].tail = 1'b1;

    record = '{id: id, data: data, odd: extra_nibble, lead: lead, error_at: -1, gigabit: gigabit, start_ns: -1, end_ns: -1,
               start_sim: -1.0};
    if (symbol_at >= 0) record.error_at = gigabit ? symbol_at : symbol_at / 2;
    rx_pending.push_back(record);

    // gap of 12 byte times with in-band status
    for (int i = 0; i < (gigabit ? 12 : 24); i++) begin
      entry = '{first: 1'b0, tail: 1'b0, pause: 1'b0, last: 1'b0, dv: 1'b0, er: 1'b0,
                rise: status_nibble(), fall: status_nibble()};
      rx_queue.push_back(entry);
    end
  endfunction

  // A burst given byte for byte, preamble included. It is queued while the
  // gap after the previous burst is still being driven, so bursts follow at
  // exactly the minimum gap. error_at is a byte index, and a value of the
  // byte count puts RX_ER on the odd nibble. lead sends one 0x5 nibble ahead.
  task automatic receive_bytes(byte data[$], int error_at, bit odd, int id, bit lead = 1'b0);
    int symbol_at;
    bit pause;
    if (gigabit && (odd || lead)) $fatal(1, "phy%0d: odd nibbles cannot be sent at 1000 Mb/s", PORT);
    while (rx_queue.size() > 4) @(rx_popped);
    symbol_at = error_at < 0 ? -1 : gigabit ? error_at : 2 * error_at;

    // The testbench checks every pause that the transmitter applies against
    // the pauses logged here, so a clean pause frame behind the usual
    // preamble is logged as one. Its FCS is taken to be good.
    pause = data.size() >= 72 && {data[20], data[21], data[22], data[23]} == 32'h8808_0001 && error_at < 0
            && !odd;
    if (pause) pause_queued.push_back({data[24], data[25]});
    queue_bytes(data, symbol_at, odd, pause && !lead, id, lead);
  endtask

  function automatic logic [31:0] crc32(byte data[$]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc ^= {24'd0, data[i]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // One received frame of the given kind. size counts the bytes from the
  // destination address through the FCS.
  task automatic receive_frame(string kind, int size = 64, int quanta = 0);
    byte         frame[$];
    logic [31:0] fcs;
    int          body;
    if (gigabit && kind inside {"dribble", "alignment"})
      $fatal(1, "phy%0d: odd nibbles cannot be sent at 1000 Mb/s", PORT);

    if (kind == "pause") begin
      frame = '{8'h01, 8'h80, 8'hC2, 8'h00, 8'h00, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, byte'(8'h10 + PORT),
                8'h88, 8'h08, 8'h00, 8'h01, byte'(quanta >> 8), byte'(quanta)};
      body = 60;
    end else begin
      frame = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, byte'(8'h10 + PORT), 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h20,
                8'h88, 8'hB5};
      body = kind == "runt" ? 40 : kind == "oversized" ? 1530 : size - 4;
    end
    while (frame.size() < body) frame.push_back(byte'(frame.size() * 13 + PORT));

    fcs = crc32(frame);
    if (kind inside {"crc", "alignment"}) fcs ^= 32'h0000_0100;
    for (int i = 0; i < 4; i++) frame.push_back(byte'(fcs >> (8 * i)));
    repeat (7) frame.push_front(8'h55);
    frame.insert(7, 8'hD5);

    if (kind == "pause") pause_queued.push_back(quanta);
    queue_bytes(frame, kind == "symbol" ? (gigabit ? 30 : 60) : -1, kind inside {"dribble", "alignment"},
                kind == "pause");
    while (rx_queue.size() != 0) #(period_ns());
  endtask

  // transmit side, sampled 2 ns after each TXC edge as the PHY's own delay does
  logic       rise_ctl, fall_ctl, in_frame, rise_seen;
  logic [3:0] rise_data, fall_data;
  real        rise_time, last_end_ns;
  tx_frame_t  current_frame;
  int         nibble_count;
  logic [3:0] low_nibble;

  initial begin
    in_frame    = 1'b0;
    rise_seen   = 1'b0;
    last_end_ns = -1.0e9;
  end

  // Pulses on TXC narrower than the sampling delay are ignored, as a real
  // PHY input would. The behavioural DDR output register of the design makes
  // zero-width pulses where its two halves change at a clock edge.
  always @(posedge txc) begin
    real edge_time;
    edge_time = $realtime;
    #(CLOCK_DELAY_NS);
    if (txc) begin
      rise_ctl  = tx_ctl;
      rise_data = txd;
      rise_time = edge_time;
      rise_seen = 1'b1;
    end
  end

  always @(negedge txc) begin
    #(CLOCK_DELAY_NS);
    if (!txc && rise_seen) begin
      fall_ctl  = tx_ctl;
      fall_data = txd;
      rise_seen = 1'b0;
      transmit_cycle();
    end
  end

  function automatic void tx_error(string text);
    $display("phy%0d: ERROR at %0.3f us: %s", PORT, $realtime / 1000.0, text);
    errors++;
  endfunction

  function automatic void transmit_cycle();
    if (rise_ctl) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        current_frame = '{start_ns: rise_time, end_ns: 0.0, data: '{}, error: 1'b0, cut: 1'b0};
        nibble_count = 0;
        if (rise_time - last_end_ns < (gigabit ? 96.0 : 960.0) - 0.01)
          tx_error($sformatf("gap of %0.1f ns before a frame", rise_time - last_end_ns));
      end
      if (rise_ctl != fall_ctl) current_frame.error = 1'b1;
      if (gigabit) begin
        current_frame.data.push_back({fall_data, rise_data});
      end else begin
        if (nibble_count[0]) current_frame.data.push_back({rise_data, low_nibble});
        else low_nibble = rise_data;
        nibble_count++;
      end
    end else if (in_frame) begin
      in_frame = 1'b0;
      last_end_ns = rise_time;
      current_frame.end_ns = rise_time;
      if (!gigabit && nibble_count[0]) tx_error("odd number of nibbles sent");
      if (tx_reset_cut) begin
        current_frame.cut = 1'b1;
        tx_reset_cut      = 1'b0;
        $display("phy%0d: frame of %0d bytes cut by a tx reset", PORT, current_frame.data.size());
      end else if (current_frame.end_ns - current_frame.start_ns > current_frame.data.size() * (gigabit ? 8.0 : 80.0) + 0.5)
        tx_error($sformatf("%0d bytes took %0.1f ns on the wire", current_frame.data.size(),
                           current_frame.end_ns - current_frame.start_ns));
      if (current_frame.error) tx_error("TX_ER asserted in a frame");
      if (loopback && current_frame.data.size() > 8) begin
        queue_bytes(current_frame.data, -1, 1'b0);
        looped++;
      end
      check_preamble(current_frame);
      sent.push_back(current_frame);
    end else if (rise_ctl != fall_ctl) begin
      tx_error("TX_ER asserted between frames");
    end
  endfunction

  function automatic void check_preamble(ref tx_frame_t frame);
    bit good;
    good = frame.data.size() > 8;
    for (int i = 0; i < 7 && good; i++) good = frame.data[i] == 8'h55;
    if (good) good = frame.data[7] == 8'hD5;
    if (!good) begin
      tx_error("frame without a preamble of seven 0x55 and the SFD");
      return;
    end
    repeat (8) void'(frame.data.pop_front());
  endfunction

endmodule
