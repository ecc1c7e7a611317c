// Unit testbench of rx_port: RGMII frames in, counters and histogram read back
`timescale 1ns/1ps
module tb_rx;
  import jcr_pkg::*;

  // The low word of the time base wraps about 1 ms into the run, so the latency
  // subtraction sees both sides of a borrow.
  localparam logic [63:0] TIME_BASE = 64'h0000_0123_FFF0_0000;

  logic clk = 1'b0;
  real  half_period = 4.0;
  bit   clock_run = 1'b1;

  always begin
    #(half_period);
    if (clock_run) clk = ~clk;
  end

  logic [63:0] now_ns = TIME_BASE;
  always @(posedge clk) now_ns <= TIME_BASE + 64'($time);

  // dut
  logic        rst = 1'b1;

  // The port's registers take rst through a two-cycle copy, so the release
  // they see, and the first cycle after it, come two cycles after rst falls.
  localparam int COPY_CYCLES = 2;
  logic        reset_clears = 1'b1;
  logic        rx_ctl = 1'b0;
  logic [3:0]  rxd = 4'h0;
  logic        time_valid = 1'b1;
  logic        reg_valid = 1'b0;
  reg_req_t    reg_req = '0;
  logic        reg_resp_valid;
  reg_resp_t   reg_resp;
  logic        link_up, gigabit, pause_valid;
  logic [15:0] pause_quanta;

  rx_port dut (
    .clk, .rst, .reset_clears,
    .rgmii_rx_ctl(rx_ctl), .rgmii_rxd(rxd),
    .now_ns, .time_valid,
    .reg_valid, .reg_req, .reg_resp_valid, .reg_resp,
    .link_up, .gigabit, .pause_valid, .pause_quanta
  );

  // reset kind on a 25 MHz reference, checked alone at the start of the run
  logic       clk_ref = 1'b0;
  logic [3:0] soft_reset = '0;
  logic [3:0] port_in_reset = '0;
  logic [3:0] clears;

  always #20 clk_ref = ~clk_ref;

  rx_reset_kind kind (.clk_ref, .soft_reset, .port_in_reset, .clears);

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // pause monitor
  int          pauses_seen = 0;
  logic [15:0] last_quanta = '0;

  // The first edge runs with the power-up values, before the reset has acted.
  always @(posedge clk) begin
    if (pause_valid && !rst) begin
      pauses_seen++;
      last_quanta = pause_quanta;
    end
  end

  // register access
  task automatic reg_access(input bit write, input logic [19:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int wait_cycles;
    @(posedge clk);
    #1;
    reg_req   = '{write: write, addr: addr, wdata: wdata};
    reg_valid = 1'b1;
    @(posedge clk);
    #1;
    reg_valid   = 1'b0;
    wait_cycles = 0;
    while (!reg_resp_valid && wait_cycles < 200) begin
      @(posedge clk);
      #1;
      wait_cycles++;
    end
    rdata = reg_resp.rdata;
    error = reg_resp.error;
    if (!reg_resp_valid) begin
      check(0, $sformatf("no response at 0x%05x", addr));
      error = 1'b1;
    end
  endtask

  task automatic reg_write(input logic [19:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    reg_access(1'b1, addr, data, unused, error);
    check(!error, $sformatf("write 0x%08x to 0x%05x accepted", data, addr));
  endtask

  task automatic read_64(input logic [19:0] addr, output logic [63:0] value, output bit error);
    logic [31:0] low, high;
    bit          low_error, high_error;
    reg_access(1'b0, addr, 32'd0, low, low_error);
    reg_access(1'b0, addr + 20'd4, 32'd0, high, high_error);
    value = {high, low};
    error = low_error || high_error;
  endtask

  // line driver
  bit  speed_gigabit = 1'b1;
  bit  status_link = 1'b1;
  bit  status_full_duplex = 1'b1;
  time last_rise_time;

  function automatic logic [3:0] status_nibble();
    return {status_full_duplex, speed_gigabit ? 2'b10 : 2'b01, status_link};
  endfunction

  // The rising half is sampled at the next posedge and the falling half at the negedge after it.
  task automatic drive_cycle(input bit dv, input bit er, input logic [3:0] rise, input logic [3:0] fall);
    @(negedge clk);
    #1;
    rx_ctl = dv;
    rxd    = rise;
    @(posedge clk);
    last_rise_time = $time;
    #1;
    rx_ctl = dv ^ er;
    rxd    = fall;
  endtask

  task automatic drive_byte(input logic [7:0] data, input bit er);
    if (speed_gigabit) begin
      drive_cycle(1'b1, er, data[3:0], data[7:4]);
    end else begin
      drive_cycle(1'b1, er, data[3:0], data[3:0]);
      drive_cycle(1'b1, er, data[7:4], data[7:4]);
    end
  endtask

  task automatic idle(input int byte_times);
    repeat (speed_gigabit ? byte_times : 2 * byte_times) drive_cycle(1'b0, 1'b0, status_nibble(), status_nibble());
  endtask

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    return next;
  endfunction

  // frame under construction, destination address through payload
  byte unsigned frame[$];

  function automatic void build(input int length, input logic [47:0] destination, input logic [15:0] ether_type);
    frame.delete();
    for (int i = 0; i < 6; i++) frame.push_back(destination[47 - 8*i -: 8]);
    frame.push_back(8'h02);
    for (int i = 0; i < 4; i++) frame.push_back(8'h00);
    frame.push_back(8'h01);
    frame.push_back(ether_type[15:8]);
    frame.push_back(ether_type[7:0]);
    while (frame.size() < length) frame.push_back(8'(frame.size() * 7 + 3));
  endfunction

  function automatic void put_32(input int offset, input logic [31:0] value);
    for (int i = 0; i < 4; i++) frame[offset + i] = value[31 - 8*i -: 8];
  endfunction

  function automatic void build_udp(input int length, input logic [15:0] port);
    build(length, 48'h02_00_00_00_00_09, 16'h0800);
    frame[14] = 8'h45;
    frame[23] = 8'h11;
    frame[36] = port[15:8];
    frame[37] = port[7:0];
  endfunction

  function automatic void build_pause(input logic [15:0] quanta);
    build(60, 48'h01_80_C2_00_00_01, 16'h8808);
    frame[14] = 8'h00;
    frame[15] = 8'h01;
    frame[16] = quanta[15:8];
    frame[17] = quanta[7:0];
  endfunction

  // expected state
  longint unsigned expected [256];
  longint unsigned expected_bin [32];
  longint unsigned expected_rejected;
  int              frames_sent;

  logic [10:0] rule_offset [16];
  logic [31:0] rule_value  [16];
  logic [31:0] rule_mask   [16];
  logic [7:0]  rule_index  [16];
  bit          rule_chain  [16];
  bit          rule_enable [16];
  logic [10:0] stamp_offset;
  logic [3:0]  stamp_rule;
  bit          stamp_enable;

  function automatic void clear_counts();
    foreach (expected[i]) expected[i] = 0;
    foreach (expected_bin[i]) expected_bin[i] = 0;
    expected_rejected = 0;
  endfunction

  function automatic void clear_expected();
    clear_counts();
    for (int r = 0; r < 16; r++) begin
      rule_offset[r] = '0;
      rule_value[r]  = '0;
      rule_mask[r]   = '0;
      rule_index[r]  = '0;
      rule_chain[r]  = 1'b0;
      rule_enable[r] = 1'b0;
    end
    stamp_offset = '0;
    stamp_rule   = '0;
    stamp_enable = 1'b0;
  endfunction

  task automatic set_rule(input int r, input bit enable, input int offset, input logic [31:0] value,
                          input logic [31:0] mask, input int index, input bit chain);
    rule_offset[r] = 11'(offset);
    rule_value[r]  = value;
    rule_mask[r]   = mask;
    rule_index[r]  = 8'(index);
    rule_chain[r]  = chain;
    rule_enable[r] = enable;
    reg_write(20'h900 + 20'(16 * r), {enable, 6'd0, chain, 8'(index), 5'd0, 11'(offset)});
    reg_write(20'h904 + 20'(16 * r), value);
    reg_write(20'h908 + 20'(16 * r), mask);
  endtask

  task automatic clear_rules();
    for (int r = 0; r < 16; r++) set_rule(r, 0, 0, 0, 0, 0, 0);
    set_latency(0, 0, 0);
  endtask

  task automatic set_latency(input bit enable, input int rule, input int offset);
    stamp_enable = enable;
    stamp_rule   = 4'(rule);
    stamp_offset = 11'(offset);
    reg_write(20'h004, {enable, 11'd0, 4'(rule), 5'd0, 11'(offset)});
  endtask

  function automatic int latency_bin(input longint latency);
    longint unsigned q;
    int              bin;
    q   = longint'(unsigned'(latency)) >> 3;
    bin = 0;
    while (q != 0 && bin < 31) begin
      bin++;
      q >>= 1;
    end
    return q != 0 ? 31 : bin;
  endfunction

  // reference model of the classes, the rules and the latency rule
  function automatic void expect_frame(input int bytes_sent, input bit bad_fcs, input bit symbol,
                                       input bit extra_nibble, input bit stamped_time_valid,
                                       input longint latency, input bit stamp_written, input int skip);
    int  length;
    bit  vlan, pause;
    bit  hit [16];
    bit  counted [256];
    bit  stamp_fits;
    length = bytes_sent + 4;
    vlan = frame[12] == 8'h81 && frame[13] == 8'h00;
    pause  = {frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} == 48'h0180C2000001
             && frame[12] == 8'h88 && frame[13] == 8'h08 && frame[14] == 8'h00 && frame[15] == 8'h01;

    if (symbol)                                  expected[4]++;
    else if (extra_nibble && !bad_fcs)           expected[5]++;
    else if (extra_nibble)                       expected[3]++;
    else if (length < 64)                        expected[6]++;
    else if (length > (vlan ? 1522 : 1518))    expected[7]++;
    else if (bad_fcs)                            expected[2]++;
    else begin
      expected[0]++;
      expected[1] += longint'(length);
      if (pause) expected[8]++;

      foreach (counted[i]) counted[i] = 0;
      for (int r = 0; r < 16; r++) begin
        logic [31:0] word;
        bit          raw;
        int          offset;
        raw    = 0;
        offset = int'(rule_offset[r]);
        if (rule_enable[r] && offset + 4 <= bytes_sent) begin
          for (int i = 0; i < 4; i++) word[31 - 8*i -: 8] = frame[offset + i];
          raw = ((word ^ rule_value[r]) & rule_mask[r]) == 0;
        end
        hit[r] = raw && (r == 0 || !rule_chain[r] || hit[r - 1]);
        if (hit[r] && rule_index[r] >= 10 && !counted[rule_index[r]]) begin
          counted[rule_index[r]] = 1;
          expected[rule_index[r]]++;
        end
      end

      stamp_fits = int'(stamp_offset) + skip + 8 <= bytes_sent;
      if (stamp_enable && stamp_fits && hit[stamp_rule]) begin
        expected[9]++;
        if (!stamp_written) check(0, "stamped frame carries a stamp from the testbench");
        if (latency < 0 || !stamped_time_valid) expected_rejected++;
        else expected_bin[latency_bin(latency)]++;
      end
    end
  endfunction

  // The stamp offset counts in the untagged layout. A TPID (0x8100 or 0x88A8) at
  // bytes 12 and 13 moves the stamp 4 bytes on, and a second one at 16 and 17 another 4.
  function automatic int tag_skip();
    int skip;
    skip = 0;
    for (int t = 0; t < 2; t++) begin
      logic [15:0] type_field;
      if (skip != 4 * t || frame.size() < 14 + 4 * t) break;
      type_field = {frame[12 + 4 * t], frame[13 + 4 * t]};
      if (type_field == 16'h8100 || type_field == 16'h88A8) skip += 4;
    end
    return skip;
  endfunction

  // Sends the frame in `frame` with its FCS. With `stamp` set, the launch time that gives
  // the wanted latency is written at the LAT_CTRL offset once the SFD time is known.
  task automatic send(input bit bad_fcs = 0, input int symbol_at = -1, input bit extra_nibble = 0,
                      input bit stamp = 0, input longint latency = 0, input int gap = 12,
                      input int preamble = 7, input bit odd_preamble = 0, input bit nibble_error = 0,
                      input bit counted = 1);
    logic [31:0] crc;
    logic [63:0] arrival, launch;
    bit          time_ok;
    int          byte_ns;
    int          period_ns;
    int          skip;

    if (odd_preamble) drive_cycle(1'b1, 1'b0, 4'h5, 4'h5);
    for (int i = 0; i < preamble; i++) drive_byte(8'h55, 1'b0);
    drive_byte(8'hD5, 1'b0);

    // The design takes the time base two cycles after the last SFD nibble is sampled.
    byte_ns   = speed_gigabit ? 8 : 80;
    period_ns = speed_gigabit ? 8 : 40;
    arrival   = TIME_BASE + 64'(last_rise_time) + 64'(2 * period_ns) - 64'(8 * byte_ns);
    launch    = arrival - 64'(latency);
    time_ok   = time_valid;
    skip      = tag_skip();
    if (stamp) begin
      for (int i = 0; i < 8; i++) begin
        int position;
        position = int'(stamp_offset) + skip + i;
        if (position < frame.size()) frame[position] = launch[63 - 8*i -: 8];
      end
    end

    crc = '1;
    for (int i = 0; i < frame.size(); i++) begin
      drive_byte(frame[i], i == symbol_at);
      crc = crc_byte(crc, frame[i]);
    end
    crc = ~crc;
    if (bad_fcs) crc ^= 32'h0000_0100;
    for (int i = 0; i < 4; i++) drive_byte(crc[8*i +: 8], 1'b0);
    if (extra_nibble) drive_cycle(1'b1, nibble_error, 4'hA, 4'hA);
    idle(gap);

    if (counted) begin
      frames_sent++;
      expect_frame(frame.size(), bad_fcs, symbol_at >= 0 || nibble_error, extra_nibble, time_ok, latency, stamp,
                   skip);
    end
  endtask

  // compare every counter, bin and LAT_REJECTED with the expected values
  task automatic check_all(input string stage);
    logic [63:0] value;
    bit          error;
    int          failed_before;
    failed_before = failed;
    idle(40);
    for (int i = 0; i < 256; i++) begin
      read_64(20'h100 + 20'(8 * i), value, error);
      check(!error && value == expected[i],
            $sformatf("%s: counter %0d is %0d (error %0d), expected %0d", stage, i, value, error, expected[i]));
    end
    for (int b = 0; b < 32; b++) begin
      read_64(20'hA00 + 20'(8 * b), value, error);
      check(!error && value == expected_bin[b],
            $sformatf("%s: bin %0d is %0d, expected %0d", stage, b, value, expected_bin[b]));
    end
    read_64(20'h008, value, error);
    check(!error && value == expected_rejected,
          $sformatf("%s: LAT_REJECTED is %0d, expected %0d", stage, value, expected_rejected));
    $display("%s: %0d frames sent, %0d mismatches", stage, frames_sent, failed - failed_before);
  endtask

  task automatic set_speed(input bit to_gigabit);
    idle(4);
    speed_gigabit = to_gigabit;
    half_period   = to_gigabit ? 4.0 : 20.0;
    idle(8);
    check(gigabit == to_gigabit, "RX_STATUS follows the in-band speed");
  endtask

  task automatic reset_dut();
    rst = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;
    repeat (COPY_CYCLES) @(posedge clk);
  endtask

  // single checks of the register map
  task automatic register_checks();
    logic [31:0] data;
    logic [63:0] wide;
    bit          error;

    reg_access(1'b0, 20'h000, 0, data, error);
    check(!error && data == 32'h7, $sformatf("RX_STATUS 0x%0x", data));
    reg_access(1'b1, 20'h000, 0, data, error);
    check(error, "write to RX_STATUS refused");
    reg_access(1'b0, 20'h014, 0, data, error);
    check(!error && data == 32'h0, $sformatf("RX_EVENTS reads 0x%0x after power-up", data));
    reg_access(1'b0, 20'h010, 0, data, error);
    check(!error && data == 32'h0, $sformatf("RX_CTRL reads 0x%0x when idle", data));

    reg_write(20'h004, 32'hFFFF_FFFF);
    reg_access(1'b0, 20'h004, 0, data, error);
    check(!error && data == 32'h800F_07FF, $sformatf("LAT_CTRL reads 0x%08x", data));
    reg_write(20'h004, 32'h0);

    reg_write(20'h950, 32'hFFFF_FFFF);
    reg_write(20'h954, 32'h1234_5678);
    reg_write(20'h958, 32'h9ABC_DEF0);
    reg_access(1'b0, 20'h950, 0, data, error);
    check(!error && data == 32'h81FF_07FF, $sformatf("MATCH_CTRL 5 reads 0x%08x", data));
    reg_access(1'b0, 20'h954, 0, data, error);
    check(!error && data == 32'h1234_5678, "MATCH_VALUE 5 reads back");
    reg_access(1'b0, 20'h958, 0, data, error);
    check(!error && data == 32'h9ABC_DEF0, "MATCH_MASK 5 reads back");
    reg_write(20'h950, 32'h0);
    reg_write(20'h954, 32'h0);
    reg_write(20'h958, 32'h0);

    reg_access(1'b0, 20'h95C, 0, data, error);
    check(error, "rule offset 0xC refused");
    reg_access(1'b1, 20'h100, 1, data, error);
    check(error, "write to a counter refused");
    reg_access(1'b1, 20'hA00, 1, data, error);
    check(error, "write to a bin refused");
    reg_access(1'b1, 20'h008, 1, data, error);
    check(error, "write to LAT_REJECTED refused");
    reg_access(1'b0, 20'h018, 0, data, error);
    check(error, "unknown address refused");
    reg_access(1'b0, 20'hB00, 0, data, error);
    check(error, "address past the bins refused");
    reg_access(1'b0, 20'h102, 0, data, error);
    check(error, "unaligned address refused");
    read_64(20'h8F8, wide, error);
    check(!error && wide == 0, "counter 255 reads zero");
  endtask

  // one frame of every class
  task automatic class_frames();
    clear_rules();
    build_udp(60, 16'd1000);
    send();
    build_udp(1514, 16'd1000);
    send();
    build(1518, 48'h02_00_00_00_00_09, 16'h8100);
    send();
    build(1515, 48'h02_00_00_00_00_09, 16'h0800);
    send();
    build(1519, 48'h02_00_00_00_00_09, 16'h8100);
    send();
    build_udp(56, 16'd1000);
    send();
    build_udp(59, 16'd1000);
    send(.bad_fcs(1));
    build_udp(100, 16'd1000);
    send(.bad_fcs(1));
    build_udp(100, 16'd1000);
    send(.symbol_at(40));
    build_udp(100, 16'd1000);
    send(.symbol_at(2), .bad_fcs(1));
    build_pause(16'h1234);
    send();
    build_pause(16'h4321);
    send(.bad_fcs(1));
    if (!speed_gigabit) begin
      build_udp(80, 16'd1000);
      send(.extra_nibble(1));
      build_udp(80, 16'd1000);
      send(.extra_nibble(1), .bad_fcs(1));
      build_udp(40, 16'd1000);
      send(.extra_nibble(1));
      build_udp(80, 16'd1000);
      send(.extra_nibble(1), .nibble_error(1));
      build_udp(80, 16'd1000);
      send(.odd_preamble(1));
      build_udp(80, 16'd1000);
      send(.odd_preamble(1), .preamble(0));
      build_udp(1514, 16'd1000);
      send(.odd_preamble(1), .extra_nibble(1));
    end
  endtask

  // IPv4 to UDP port 5000 as a chain, plus OR, short frames and a disabled rule
  task automatic rule_frames();
    clear_rules();
    set_rule(0, 1, 12, 32'h0800_0000, 32'hFFFF_0000, 0, 0);
    set_rule(1, 1, 36, 32'h1388_0000, 32'hFFFF_0000, 20, 1);
    set_rule(2, 1, 0, 32'h0200_0000, 32'hFF00_0000, 21, 0);
    set_rule(3, 1, 6, 32'h0200_0000, 32'hFF00_0000, 21, 0);
    set_rule(4, 1, 0, 32'h0, 32'h0, 5, 0);
    set_rule(5, 1, 60, 32'h0, 32'h0, 22, 1);
    set_rule(6, 1, 4, 32'h0000_0000, 32'h0000_0000, 23, 1);
    set_rule(7, 0, 0, 32'h0, 32'h0, 24, 0);
    set_rule(8, 1, 0, 32'h0, 32'h0, 25, 0);
    set_rule(9, 1, 36, 32'h1389_0000, 32'hFFFF_0000, 26, 0);
    set_rule(10, 1, 12, 32'h0800_0000, 32'hFFFF_0000, 26, 0);
    set_rule(11, 1, 36, 32'h1389_0000, 32'hFFFF_0000, 27, 1);

    build_udp(60, 16'd5000);
    send();
    build_udp(63, 16'd5000);
    send();
    build_udp(64, 16'd5000);
    send();
    build_udp(100, 16'd5001);
    send();
    build(100, 48'h02_00_00_00_00_09, 16'h86DD);
    frame[36] = 8'h13;
    frame[37] = 8'h88;
    send();
    build(100, 48'h03_00_00_00_00_09, 16'h86DD);
    send();
    build(100, 48'h03_00_00_00_00_09, 16'h86DD);
    frame[6] = 8'h05;
    frame[36] = 8'h13;
    frame[37] = 8'h89;
    send();
    build_udp(100, 16'd5000);
    send(.bad_fcs(1));
    build_pause(16'd7);
    send();
  endtask

  // random rules over frames drawn from a few patterns, so hits are common
  task automatic random_rule_frames(input int count);
    logic [31:0] patterns [4];
    patterns = '{32'h0800_4500, 32'h1388_0000, 32'h0200_0000, 32'hDEAD_BEEF};
    set_latency(0, 0, 0);
    for (int r = 0; r < 16; r++) begin
      int          offset;
      logic [31:0] mask;
      offset = $urandom_range(0, 3) * 12 + $urandom_range(0, 1);
      mask   = $urandom_range(0, 3) == 0 ? 32'h0 : 32'hFFFF_0000;
      set_rule(r, $urandom_range(0, 7) != 0, offset, patterns[$urandom_range(0, 3)], mask,
               $urandom_range(0, 3) == 0 ? $urandom_range(0, 9) : $urandom_range(10, 17),
               $urandom_range(0, 1));
    end
    for (int n = 0; n < count; n++) begin
      build($urandom_range(56, 140), 48'h02_00_00_00_00_09, 16'h0800);
      for (int k = 0; k < 4; k++) put_32($urandom_range(0, 3) * 12, patterns[$urandom_range(0, 3)]);
      put_32(12, patterns[$urandom_range(0, 3)]);
      send(.bad_fcs($urandom_range(0, 9) == 0));
    end
  endtask

  // Rules spread over long frames at every byte alignment, each value planted in about
  // half the frames, and a stamp at each alignment behind a rule near the frame end.
  task automatic long_rule_frames(input int count);
    int          offsets [16];
    logic [31:0] values  [16];
    logic [31:0] masks   [4];
    masks = '{32'hFFFF_FFFF, 32'hFFFF_0000, 32'h00FF_00FF, 32'h0000_0000};
    for (int r = 0; r < 16; r++) begin
      offsets[r] = r == 0 ? 1508 : $urandom_range(0, 1510);
      values[r]  = $urandom();
      set_rule(r, 1, offsets[r], values[r], masks[$urandom_range(0, 3)], 60 + r % 12, r % 5 == 4);
    end
    for (int n = 0; n < count; n++) begin
      set_latency(1, 0, 1400 + n % 4);
      build_udp(n % 2 == 1 ? $urandom_range(1510, 1514) : $urandom_range(60, 1514), 16'd5000);
      for (int r = 0; r < 16; r++)
        if ((r == 0 || $urandom_range(0, 1) == 1) && offsets[r] + 4 <= frame.size()) put_32(offsets[r], values[r]);
      send(.stamp(1), .latency(longint'(n) * 1000), .bad_fcs($urandom_range(0, 15) == 0));
    end
    set_latency(0, 0, 0);
  endtask

  // Run from its own process, which keeps the main sequence small enough for the
  // simulator's code generation.
  event long_start;
  bit   long_finished = 1'b0;

  initial begin
    @(long_start);
    long_rule_frames(60);
    long_finished = 1'b1;
  end

  // exact bin edges and rejections at the current speed
  task automatic latency_frames();
    longint edges [$];
    clear_rules();
    set_rule(3, 1, 12, 32'h0800_0000, 32'hFFFF_0000, 0, 0);
    set_rule(4, 1, 36, 32'h1388_0000, 32'hFFFF_0000, 0, 1);
    set_latency(1, 4, 42);

    edges = '{0, 7, 8, 15, 16, 31, 32, 1000, 64'd4294967288, 64'd4294967296, 64'd8589934591,
              64'd8589934592, 64'd8589934600, 64'd34359738367, 64'd34359738368, 64'd1 << 62, -8, -1,
              -64'd4294967296};
    foreach (edges[i]) begin
      build_udp(90, 16'd5000);
      send(.stamp(1), .latency(edges[i]));
    end

    // chained rule missing, stamp reaching into the FCS, time not valid, rule disabled
    build_udp(90, 16'd5001);
    send(.stamp(1), .latency(100));
    set_latency(1, 4, 56);
    build_udp(63, 16'd5000);
    send(.stamp(1), .latency(100));
    build_udp(64, 16'd5000);
    send(.stamp(1), .latency(100));
    set_latency(1, 4, 42);
    time_valid = 1'b0;
    build_udp(90, 16'd5000);
    send(.stamp(1), .latency(100));
    time_valid = 1'b1;
    build_udp(90, 16'd5000);
    send(.stamp(1), .latency(100), .bad_fcs(1));
    set_latency(0, 4, 42);
    build_udp(90, 16'd5000);
    send(.stamp(1), .latency(100));
    set_latency(1, 4, 42);
  endtask

  // Stamps behind no, one, two and three tags, a tag at 16 alone and another type
  // at 12, all caught by one rule on a payload word. The last three frames test
  // the length against the offset after the skip.
  task automatic tagged_latency_frames();
    logic [15:0] tag_lists [8][$];
    tag_lists[0] = {};
    tag_lists[1] = {16'h8100};
    tag_lists[2] = {16'h88A8};
    tag_lists[3] = {16'h88A8, 16'h8100};
    tag_lists[4] = {16'h8100, 16'h8100, 16'h8100};
    tag_lists[5] = {16'h0800, 16'h8100};
    tag_lists[6] = {16'h9100};
    tag_lists[7] = {16'h8100, 16'h88A8};
    clear_rules();
    set_rule(5, 1, 70, 32'hC0FF_EE00, 32'hFFFF_FF00, 0, 0);
    set_latency(1, 5, 42);
    for (int n = 0; n < 11; n++) begin
      int tags;
      tags = n < 8 ? n : n == 10 ? 3 : n - 8;
      build(n < 8 ? 100 : 92, 48'h02_00_00_00_00_09, 16'h0800);
      for (int t = tag_lists[tags].size() - 1; t >= 0; t--) begin
        frame.insert(12, 8'(16'h0100 * t + 16'h0064));
        frame.insert(12, 8'h00);
        frame.insert(12, tag_lists[tags][t][7:0]);
        frame.insert(12, tag_lists[tags][t][15:8]);
      end
      while (frame.size() > (n < 8 ? 100 : 92)) void'(frame.pop_back());
      put_32(70, 32'hC0FF_EE00 + n);
      if (n == 8) set_latency(1, 5, 80);
      send(.stamp(1), .latency(longint'(1000 + 4000 * n)));
    end
    set_latency(0, 0, 0);
  endtask

  // back-to-back minimum frames, every rule hitting its own counter and every frame stamped
  longint unsigned good_read_max;
  bit              burst_running;

  task automatic burst_rules();
    for (int r = 0; r < 15; r++) set_rule(r, 1, 2 * r, 32'h0, 32'h0, 30 + r, r % 3 == 1);
    set_rule(15, 1, 12, 32'h0800_0000, 32'hFFFF_0000, 45, 0);
    set_latency(1, 15, 42);
  endtask

  // The register bus is left to the reader while the burst runs.
  task automatic burst(input int count);
    for (int n = 0; n < count; n++) begin
      build_udp(60, 16'd5000);
      if (n % 10 == 9) send(.bad_fcs(1), .gap(12));
      else if (n % 17 == 16) send(.symbol_at(20), .gap(12));
      else send(.stamp(1), .latency(longint'(n) * 40), .gap(12));
    end
    burst_running = 1'b0;
  endtask

  // Each good frame pushes 16 rule increments, and the runts behind it, one every 7 cycles,
  // keep refilling the same pending counter while those increments hold the pipeline.
  task automatic short_error_frames(input int count);
    for (int r = 0; r < 16; r++) set_rule(r, 1, r, 32'h0, 32'h0, 50 + r, 0);
    set_latency(0, 0, 0);
    for (int n = 0; n < count; n++) begin
      build_udp(60, 16'd5000);
      send(.gap(1));
      for (int k = 0; k < 8; k++) begin
        frame.delete();
        frame.push_back(8'(k));
        send(.gap(1), .preamble(0));
      end
      frame.delete();
      frame.push_back(8'hFF);
      frame.push_back(8'h00);
      send(.gap(1), .preamble(0), .bad_fcs(1), .symbol_at(1));
    end
  endtask

  // A read of counter 0 during the burst must never go back and never pass the frames sent.
  // Rule reads in between meet the rule walks and must still return the settings.
  task automatic read_during_burst();
    logic [63:0] value, previous;
    logic [31:0] data;
    bit          error;
    int          reads, r;
    previous = 0;
    reads    = 0;
    while (burst_running) begin
      r = reads % 16;
      reg_access(1'b0, 20'h900 + 20'(16 * r), 0, data, error);
      check(!error && data == {rule_enable[r], 6'd0, rule_chain[r], rule_index[r], 5'd0, rule_offset[r]},
            $sformatf("MATCH_CTRL %0d reads 0x%08x during the burst", r, data));
      reg_access(1'b0, 20'h908 + 20'(16 * r), 0, data, error);
      check(!error && data == rule_mask[r], $sformatf("MATCH_MASK %0d reads 0x%08x during the burst", r, data));
      read_64(20'h100, value, error);
      check(!error && value >= previous && value <= longint'(frames_sent),
            $sformatf("counter 0 read %0d during the burst, previous %0d", value, previous));
      previous = value;
      reads++;
    end
    check(reads > 20, $sformatf("%0d reads during the burst", reads));
  endtask

  // Every count of a frame must be readable by a request that reaches the port 128 rx
  // cycles after RX_DV falls. Each measured frame follows two back-to-back frames.
  task automatic counting_delay();
    logic [19:0] addresses [5];
    logic [63:0] value, wanted;
    bit          error;
    burst_rules();
    addresses = '{20'h100, 20'h148, 20'h100 + 20'(8 * 45), 20'hA00 + 20'(8 * latency_bin(1000)), 20'h008};
    foreach (addresses[k]) begin
      build_udp(60, 16'd5000);
      send(.stamp(1), .latency(1000));
      send(.stamp(1), .latency(1000));
      send(.stamp(1), .latency(k == 4 ? -8 : 1000), .gap(0));
      idle(1);
      repeat (126) @(posedge clk);
      read_64(addresses[k], value, error);
      wanted = addresses[k] == 20'h008 ? expected_rejected
             : addresses[k] >= 20'hA00 ? expected_bin[(addresses[k] - 20'hA00) / 8]
             : expected[(addresses[k] - 20'h100) / 8];
      check(!error && value == wanted,
            $sformatf("0x%03x reads %0d 128 cycles after the frame, expected %0d", addresses[k], value, wanted));
    end
  endtask

  // Counter 1 starts just below a carry into its high word. Every read during the burst
  // must be the start plus 64 bytes for a whole number of frames, so a pair of halves
  // from two instants shows up as a value off that grid or out of range.
  longint unsigned wide_start, wide_last;
  int              wide_reads;

  task automatic wide_frames();
    for (int n = 0; n < 80; n++) begin
      build_udp(60, 16'd1000);
      send();
    end
    burst_running = 1'b0;
  endtask

  task automatic wide_reader();
    logic [63:0] value;
    bit          error;
    while (burst_running) begin
      read_64(20'h108, value, error);
      check(!error && value >= wide_last && (value - wide_start) % 64 == 0
            && value - wide_start <= 64 * 80,
            $sformatf("counter 1 read 0x%016x while counting from 0x%016x", value, wide_start));
      wide_last = value;
      wide_reads++;
    end
  endtask

  event wide_reader_start;
  bit   wide_reading = 1'b0;

  initial forever begin
    @(wide_reader_start);
    wide_reading = 1'b1;
    wide_reader();
    wide_reading = 1'b0;
  end

  task automatic wide_counter_reads();
    clear_rules();
    idle(200);
    wide_start = 64'h0000_0000_FFFF_F800 + 64'(expected[1] & 64'hFF);
    dut.counter_memory.counters[1] = wide_start;
    expected[1] = wide_start;
    burst_running = 1'b1;
    wide_reads = 0;
    wide_last = wide_start;
    -> wide_reader_start;
    wide_frames();
    wait (!wide_reading);
    check(wide_reads > 100 && wide_last > 64'hFFFF_FFFF,
          $sformatf("%0d reads of counter 1 across its carry, last 0x%016x", wide_reads, wide_last));
  endtask

  // RX_CTRL clear with a frame ending during the pass
  task automatic control_clear();
    logic [31:0] data;
    logic [63:0] value;
    bit          error;
    build_udp(100, 16'd5000);
    send();
    idle(150);
    reg_write(20'h010, 32'h1);
    reg_access(1'b0, 20'h010, 0, data, error);
    check(!error && data == 32'h1, $sformatf("RX_CTRL reads 0x%0x during the clear pass", data));
    reg_access(1'b0, 20'h100, 0, data, error);
    check(error, "counter read refused during an RX_CTRL clear");
    build_udp(60, 16'd5000);
    send(.counted(0));
    idle(300);
    clear_counts();
    reg_access(1'b0, 20'h010, 0, data, error);
    check(!error && data == 32'h0, $sformatf("RX_CTRL reads 0x%0x after the clear pass", data));
    for (int r = 0; r < 16; r++) begin
      reg_access(1'b0, 20'h900 + 20'(16 * r), 0, data, error);
      check(!error && data == {rule_enable[r], 6'd0, rule_chain[r], rule_index[r], 5'd0, rule_offset[r]},
            $sformatf("MATCH_CTRL %0d kept by RX_CTRL clear, reads 0x%08x", r, data));
    end
    read_64(20'h100, value, error);
    check(!error && value == 0, $sformatf("counter 0 reads %0d after the clear", value));
    build_udp(100, 16'd5000);
    send(.stamp(1), .latency(500));
  endtask

  // sticky link-lost and half-duplex bits
  task automatic status_bits();
    logic [31:0] data;
    bit          error;
    idle(4);
    status_full_duplex = 1'b0;
    idle(8);
    reg_access(1'b0, 20'h000, 0, data, error);
    check(!error && data == 32'h3, $sformatf("RX_STATUS 0x%0x in half duplex", data));
    reg_write(20'h014, 32'h2);
    reg_access(1'b0, 20'h014, 0, data, error);
    check(!error && data == 32'h2, $sformatf("RX_EVENTS 0x%0x, half duplex seen set again", data));
    status_full_duplex = 1'b1;
    idle(8);
    reg_write(20'h014, 32'h2);
    reg_access(1'b0, 20'h014, 0, data, error);
    check(!error && data == 32'h0, $sformatf("RX_EVENTS 0x%0x back in full duplex", data));

    status_link = 1'b0;
    idle(8);
    reg_access(1'b0, 20'h000, 0, data, error);
    check(!error && data == 32'h6, $sformatf("RX_STATUS 0x%0x with the link down", data));
    status_link = 1'b1;
    idle(8);
    reg_access(1'b0, 20'h014, 0, data, error);
    check(!error && data == 32'h1, $sformatf("RX_EVENTS 0x%0x with the link back", data));
    reg_write(20'h014, 32'h1);
    reg_access(1'b0, 20'h014, 0, data, error);
    check(!error && data == 32'h0, $sformatf("RX_EVENTS 0x%0x after clearing link lost", data));
  endtask

  task automatic cut_frame();
    build_udp(400, 16'd5000);
    send(.counted(0));
  endtask

  task automatic pull_clock();
    logic [63:0] value;
    bit          error;
    repeat (150) @(posedge clk);
    reset_clears = 1'b0;
    clock_run    = 1'b0;
    #1;
    rst = 1'b1;
    #3000;
    clock_run = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;
    repeat (COPY_CYCLES) @(posedge clk);
    read_64(20'h100, value, error);
    check(!error && value == expected[0],
          $sformatf("counter 0 reads %0d (error %0d) right after a cable pull, expected %0d",
                    value, error, expected[0]));
  endtask

  event pull_clock_start;
  bit   pull_done = 1'b0;

  initial begin
    @(pull_clock_start);
    pull_clock();
    pull_done = 1'b1;
  end

  // Cable pull: the receive clock stops in mid-frame and the reset that follows keeps
  // the counters and the rules. A counter read in the first cycle after the release
  // must be answered with the kept value.
  task automatic cable_pull();
    logic [31:0] data;
    bit          error;
    burst_rules();
    for (int n = 0; n < 6; n++) begin
      build_udp(60 + 40 * n, 16'd5000);
      send(.stamp(1), .latency(longint'(n) * 300));
    end
    idle(200);
    -> pull_clock_start;
    cut_frame();
    wait (pull_done);
    reset_clears = 1'b1;
    idle(20);

    reg_access(1'b0, 20'h014, 0, data, error);
    check(!error && data == 32'h1, $sformatf("RX_EVENTS 0x%0x after a cable pull", data));
    reg_write(20'h014, 32'h1);
    reg_access(1'b0, 20'h004, 0, data, error);
    check(!error && data == {stamp_enable, 11'd0, stamp_rule, 5'd0, stamp_offset},
          $sformatf("LAT_CTRL kept, reads 0x%08x", data));
    for (int r = 0; r < 16; r++) begin
      reg_access(1'b0, 20'h900 + 20'(16 * r), 0, data, error);
      check(!error && data == {rule_enable[r], 6'd0, rule_chain[r], rule_index[r], 5'd0, rule_offset[r]},
            $sformatf("MATCH_CTRL %0d kept, reads 0x%08x", r, data));
      reg_access(1'b0, 20'h904 + 20'(16 * r), 0, data, error);
      check(!error && data == rule_value[r], $sformatf("MATCH_VALUE %0d kept", r));
    end
    check_all("after a cable pull");

    for (int n = 0; n < 6; n++) begin
      build_udp(60 + 40 * n, 16'd5000);
      send(.stamp(1), .latency(longint'(n) * 300));
    end
  endtask

  // Port 0 is pulled, port 1 soft reset, port 2 pulled with SOFT_RESET set during the
  // hold, port 3 pulled after a soft reset.
  // As at the top level, the first ref edge still sees the domain holds low.
  task automatic reset_kind_checks();
    @(posedge clk_ref);
    #1 port_in_reset = '1;
    repeat (24) @(posedge clk_ref);
    check(clears == 4'b1111, $sformatf("reset kind 0x%0x at power-up", clears));
    port_in_reset = '0;
    repeat (4) @(posedge clk_ref);
    check(clears == 4'b1111, "reset kind kept after the power-up release");

    soft_reset[1] = 1'b1;
    soft_reset[3] = 1'b1;
    repeat (3) @(posedge clk_ref);
    port_in_reset[1] = 1'b1;
    port_in_reset[3] = 1'b1;
    repeat (4) @(posedge clk_ref);
    soft_reset[1] = 1'b0;
    soft_reset[3] = 1'b0;
    repeat (4) @(posedge clk_ref);
    port_in_reset[1] = 1'b0;
    port_in_reset[3] = 1'b0;
    repeat (4) @(posedge clk_ref);

    port_in_reset[0] = 1'b1;
    port_in_reset[2] = 1'b1;
    port_in_reset[3] = 1'b1;
    repeat (4) @(posedge clk_ref);
    soft_reset[2] = 1'b1;
    repeat (4) @(posedge clk_ref);
    soft_reset[2] = 1'b0;
    repeat (4) @(posedge clk_ref);
    check(clears == 4'b0110, $sformatf("reset kind 0x%0x during the holds", clears));
    port_in_reset = '0;
    repeat (8) @(posedge clk_ref);
    check(clears == 4'b0110, $sformatf("reset kind 0x%0x after the releases", clears));
  endtask

  initial reset_kind_checks();

  // These also run from processes of their own.
  event burst_start;
  bit   burst_finished = 1'b0;

  initial begin
    @(burst_start);
    fork
      burst(300);
      read_during_burst();
    join
    burst_finished = 1'b1;
  end

  event counting_start, pull_start;
  bit   counting_finished = 1'b0;
  bit   pull_finished = 1'b0;

  initial begin
    @(counting_start);
    counting_delay();
    check_all("counts within 128 cycles");
    wide_counter_reads();
    check_all("counter 1 across its carry");
    control_clear();
    check_all("after an RX_CTRL clear");
    status_bits();
    counting_finished = 1'b1;
  end

  initial begin
    @(pull_start);
    cable_pull();
    check_all("frames after a cable pull");
    pull_finished = 1'b1;
  end

  // reset in mid-frame, then the clear pass
  // The reset and the rule access in the first cycle after it run in their own
  // process while the frame is sent.
  event reset_start;
  bit   reset_finished = 1'b0;

  initial begin
    logic [31:0] data;
    bit          error;
    @(reset_start);
    repeat (100) @(posedge clk);
    rst = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;
    repeat (COPY_CYCLES) @(posedge clk);
    reg_access(1'b1, 20'h928, 32'hA5A5_0F0F, data, error);
    check(!error, "rule write in the first cycle after a reset");
    reg_access(1'b0, 20'h928, 0, data, error);
    check(!error && data == 32'hA5A5_0F0F, $sformatf("rule write after a reset reads back 0x%08x", data));
    reg_write(20'h928, 32'h0);
    reset_finished = 1'b1;
  end

  task automatic reset_checks();
    logic [31:0] data;
    bit          error;
    clear_rules();
    -> reset_start;
    build_udp(200, 16'd5000);
    send();
    wait (reset_finished);
    clear_expected();
    frames_sent = 0;
    reg_access(1'b0, 20'h100, 0, data, error);
    check(error, "counter read refused during the clear pass");
    repeat (300) @(posedge clk);
    reg_access(1'b0, 20'h904, 0, data, error);
    check(!error && data == 0, "match rules back at reset values");
    reg_access(1'b0, 20'h004, 0, data, error);
    check(!error && data == 0, "LAT_CTRL back at reset value");
    build_udp(64, 16'd5000);
    send();
  endtask

  initial begin
    clear_expected();
    frames_sent   = 0;
    burst_running = 1'b0;
    idle(2);
    reset_dut();
    begin
      logic [31:0] data;
      bit          error;
      reg_access(1'b0, 20'h100, 0, data, error);
      check(error, "counter read refused in the clear pass after power-up");
    end
    idle(300);

    register_checks();
    class_frames();
    check(pauses_seen == 1 && last_quanta == 16'h1234, $sformatf("pause at 1000 Mb/s, %0d seen", pauses_seen));
    check_all("classes at 1000 Mb/s");

    rule_frames();
    check(pauses_seen == 2 && last_quanta == 16'd7, "pause frame with rules set");
    check_all("rules at 1000 Mb/s");

    random_rule_frames(120);
    check_all("random rules at 1000 Mb/s");

    -> long_start;
    wait (long_finished);
    check_all("long frames at 1000 Mb/s");

    latency_frames();
    tagged_latency_frames();
    check_all("latency at 1000 Mb/s");

    burst_rules();
    burst_running = 1'b1;
    -> burst_start;
    wait (burst_finished);
    check_all("back-to-back minimum frames");

    short_error_frames(40);
    check_all("runts close behind good frames");

    -> counting_start;
    wait (counting_finished);

    set_speed(1'b0);
    class_frames();
    check(pauses_seen == 3 && last_quanta == 16'h1234, "pause at 100 Mb/s");
    check_all("classes at 100 Mb/s");
    rule_frames();
    check_all("rules at 100 Mb/s");
    random_rule_frames(30);
    check_all("random rules at 100 Mb/s");
    latency_frames();
    tagged_latency_frames();
    check_all("latency at 100 Mb/s");

    set_speed(1'b1);
    reset_checks();
    check_all("after a reset in mid-frame");

    -> pull_start;
    wait (pull_finished);

    $display("tb_rx: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL time-out");
    $display("tb_rx: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
