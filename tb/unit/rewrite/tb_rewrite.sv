// Unit testbench of the address and VLAN rewrite of tx_top, frames checked against a reference
`timescale 1ns/1ps
module tb_rewrite;
  import jcr_pkg::*;

  localparam int P = NUM_PORTS;

  // clocks
  logic clk_tx = 0, clk_sched = 0, clk_mem = 0, clk_rx_common = 0;
  always #4     clk_tx = ~clk_tx;
  always #5.882 clk_sched = ~clk_sched;
  always #3.75  clk_mem = ~clk_mem;
  always #4.1   clk_rx_common = ~clk_rx_common;

  // Resets rise at time zero, so the asynchronous resets act before the first clock edges
  logic rst_tx = 0, rst_time = 0, rst_sched = 0, rst_mem = 0, rst_rx_common = 0;

  initial {rst_tx, rst_time, rst_sched, rst_mem, rst_rx_common} = '1;

  // dut
  logic                 reg_valid = 0;
  reg_req_t             reg_req;
  logic                 reg_resp_valid;
  reg_resp_t            reg_resp;
  logic [TICK_W-1:0]    tick;
  logic                 time_valid;
  logic                 ring_wr_valid [P];
  logic                 ring_wr_epoch [P];
  ring_entry_t          ring_wr_entry [P];
  logic                 ring_up [P];
  logic                 ring_epoch [P];
  logic [RING_PTR_W:0]  ring_freed [P];
  logic                 wm_valid [P];
  logic [TIME_W-1:0]    wm_value [P];
  logic [LOADS_W-1:0]   time_loads, wm_loads;
  logic                 post_valid [P];
  logic                 post_ready [P];
  launch_post_t         post [P];
  logic                 rep_valid;
  logic                 rep_ready = 1;
  launch_report_t       rep;
  logic                 any_enabled = 0;
  logic [7:0]           group_map = 8'b11_10_01_00;
  logic                 flush = 0;
  logic                 line_req_valid [P];
  logic                 line_req_ready [P];
  logic [20:0]          line_req_line [P];
  logic [1:0]           line_req_first_unit [P];
  logic [1:0]           line_req_unit_count [P];
  logic [9:0]           line_req_buf_unit [P];
  logic [4:0]           line_req_slot [P];
  logic                 buf_wr_en [P];
  logic [11:0]          buf_wr_addr [P];
  logic [31:0]          buf_wr_data [P];
  logic                 line_retired [P];
  logic                 clk_rx [P];
  logic                 rst_rx [P];
  logic                 link_up [P];
  logic                 rx_gigabit [P];
  logic                 pause_valid [P];
  logic [15:0]          pause_quanta [P];
  logic                 rx_clock_present [P];
  logic                 rgmii_txc [P];
  logic                 rgmii_tx_ctl [P];
  logic [3:0]           rgmii_txd [P];
  logic [P-1:0]         port_gigabit;
  logic                 launch_pulse [P];
  logic                 pause_applied [P];
  logic                 link_event [P];

  for (genvar p = 0; p < P; p++) begin : g_rx
    assign clk_rx[p] = clk_rx_common;
    assign rst_rx[p] = rst_rx_common;
  end

  // marks carry the count of the latest time load, as the scheduler's do once it has seen it
  assign wm_loads = time_loads;

  tx_top dut (.*);

  int errors = 0;

  task automatic fail(input string msg);
    errors++;
    $display("%0t ERROR %s", $time, msg);
  endtask

  // reference: CRC-32 and ones' complement sums
  function automatic logic [31:0] fcs_of(input logic [7:0] data [$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc = crc ^ {24'd0, data[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] word_sum(input logic [7:0] data [$], input int from, input int count);
    logic [31:0] sum = 0;
    for (int i = 0; i < count; i += 2)
      sum += {16'd0, data[from + i], i + 1 < count ? data[from + i + 1] : 8'h00};
    return sum;
  endfunction

  function automatic logic [15:0] fold(input logic [31:0] sum);
    while (sum[31:16] != 0) sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    return sum[15:0];
  endfunction

  // IPv4 header checksum over IHL words, written in place
  function automatic void ip_checksum(inout logic [7:0] f [$], input int ip);
    logic [15:0] c;
    f[ip + 10] = 0;
    f[ip + 11] = 0;
    c = ~fold(word_sum(f, ip, int'(f[ip][3:0]) * 4));
    f[ip + 10] = c[15:8];
    f[ip + 11] = c[7:0];
  endfunction

  // UDP checksum with the pseudo-header; a stored 0 means none and stays 0
  function automatic void udp_checksum(inout logic [7:0] f [$], input int ip, input bit keep_zero);
    int udp, udp_length;
    logic [31:0] sum;
    logic [15:0] c;
    udp = ip + int'(f[ip][3:0]) * 4;
    if (keep_zero && f[udp + 6] == 0 && f[udp + 7] == 0) return;
    udp_length = {f[udp + 4], f[udp + 5]};
    f[udp + 6] = 0;
    f[udp + 7] = 0;
    sum = word_sum(f, ip + 12, 8) + {24'd0, f[ip + 9]} + 32'(udp_length) + word_sum(f, udp, udp_length);
    c = ~fold(sum);
    if (c == 0) c = 16'hFFFF;
    f[udp + 6] = c[15:8];
    f[udp + 7] = c[7:0];
  endfunction

  // Stored frame. Bytes 12 and 13 hold the given type, 0x0800 sits before
  // ip, and a UDP datagram in IPv4 at ip when ip is not 0. The IPv4
  // identification and the stamp positions ip + 28 to ip + 39 are stored as
  // zeros, as the image builder stores them.
  function automatic void make_frame(output logic [7:0] f [$], input int length, input logic [15:0] type12,
                                     input int salt, input int ip);
    int udp;
    f = {};
    for (int i = 0; i < length; i++) f.push_back(8'(i * 11 + salt * 5 + (i >> 4)));
    if (length >= 14) begin
      f[12] = type12[15:8];
      f[13] = type12[7:0];
    end
    if (ip == 0) return;
    udp = ip + 20;
    f[ip - 2] = 8'h08;
    f[ip - 1] = 8'h00;
    f[ip] = 8'h45;  f[ip + 1] = 8'h00;
    f[ip + 2] = 8'((length - ip) >> 8);  f[ip + 3] = 8'(length - ip);
    f[ip + 4] = 8'h00;  f[ip + 5] = 8'h00;
    f[ip + 6] = 8'h40;  f[ip + 7] = 8'h00;  f[ip + 8] = 8'd64;  f[ip + 9] = 8'd17;
    f[udp] = 8'h30;  f[udp + 1] = 8'h39;  f[udp + 2] = 8'h30;  f[udp + 3] = 8'h3A;
    f[udp + 4] = 8'((length - udp) >> 8);  f[udp + 5] = 8'(length - udp);
    for (int i = 0; i < 12; i++) f[udp + 8 + i] = 8'h00;
    ip_checksum(f, ip);
    udp_checksum(f, ip, 0);
  endfunction

  // profiles
  typedef struct packed {
    logic [47:0] destination;
    logic [47:0] source;
    logic [13:0] spare;
    logic        replace_source;
    logic        replace_destination;
    logic [15:0] tci;
  } profile_t;

  // Content after configuration is zero.
  profile_t profile_table [NUM_PROFILES];

  function automatic logic [19:0] profile_address(input int n, input int word);
    return 20'h02000 + 20'(n * 'h10 + word * 4);
  endfunction

  function automatic logic [31:0] profile_word(input profile_t v, input int word);
    case (word)
      0:       return v.destination[47:16];
      1:       return {v.destination[15:0], v.source[47:32]};
      2:       return v.source[31:0];
      default: return {v.spare, v.replace_source, v.replace_destination, v.tci};
    endcase
  endfunction

  // expectations
  typedef struct {
    string        name;
    int           port;
    int           stream;
    longint       sched;
    longint       launch;
    int           length;
    logic [7:0]   flags;
    logic [31:0]  seq;
    stamp_cfg_t   stamp;
    rewrite_cfg_t rewrite;
    profile_t     profile;
    int           wire_length;
    bit           carries_tag;
    bit           rewritten;
    bit           short_gap;
    bit           dropped;
    logic [7:0]   stored [$];
  } frame_t;

  frame_t expected [P][$];
  frame_t reports_expected [$];

  typedef struct {
    int addr;
    int stored_length;
  } refill_t;

  refill_t refill_frames [P][$];

  ring_entry_t pending [P][$];
  int next_addr = 'h1000;

  // counters as the port should show them
  longint want_frames [P] = '{default: 0};
  longint want_bytes [P] = '{default: 0};
  longint want_mismatch [P] = '{default: 0};

  // The scheduler's part: tagged rule, d, wire length and offset moves.
  function automatic void plan_rewrite(input int length, input logic [7:0] flags, input rewrite_cfg_t rewrite,
                                       output bit carries_tag, output int shift, output bit rewritten,
                                       output int wire_length);
    carries_tag = flags[FLAG_TAGGED] && length >= 16;
    shift = 0;
    if (rewrite.vlan_mode == VLAN_SET && !carries_tag && length >= 16) shift = 4;
    if (rewrite.vlan_mode == VLAN_STRIP && carries_tag) shift = -4;
    rewritten = rewrite.profile_valid || shift != 0 || (carries_tag && rewrite.vlan_mode == VLAN_SET);
    if (flags[FLAG_KEEP_FCS] && !rewritten) wire_length = length;
    else wire_length = length + shift < 60 ? 60 : length + shift;
  endfunction

  function automatic logic [OFFSET_W-1:0] moved(input logic [OFFSET_W-1:0] offset, input int shift);
    return offset >= 12 ? OFFSET_W'(int'(offset) + shift) : offset;
  endfunction

  task automatic add_frame(input string name, input int port, input int stream, input longint sched,
                           input longint launch, input logic [7:0] data [$], input logic [7:0] flags,
                           input logic [31:0] seq, input stamp_cfg_t stored_stamp, input rewrite_cfg_t rewrite,
                           input bit short_gap, output int wire_length, input bit dropped = 0);
    frame_t f;
    ring_entry_t e;
    logic [7:0] with_fcs [$];
    logic [31:0] fcs;
    bit carries_tag, rewritten, mismatch;
    int shift;

    with_fcs = data;
    if (flags[FLAG_KEEP_FCS]) begin
      fcs = fcs_of(data);
      if (flags[FLAG_FCS_BAD]) fcs = fcs ^ 32'h0400_0080;
      for (int i = 0; i < 4; i++) with_fcs.push_back(fcs[8*i +: 8]);
    end
    foreach (with_fcs[i]) image[next_addr + i] = with_fcs[i];
    refill_frames[port].push_back('{addr: next_addr, stored_length: with_fcs.size()});

    plan_rewrite(data.size(), flags, rewrite, carries_tag, shift, rewritten, wire_length);

    f.name      = name;
    f.port      = port;
    f.stream    = stream;
    f.sched     = sched;
    f.launch    = launch;
    f.length    = data.size();
    f.flags     = flags;
    f.seq       = seq;
    f.stamp     = '{seq_offset: moved(stored_stamp.seq_offset, shift), time_offset: moved(stored_stamp.time_offset, shift),
                    ip_offset: moved(stored_stamp.ip_offset, shift), csum_kind: stored_stamp.csum_kind};
    f.rewrite   = rewrite;
    f.profile   = rewrite.profile_valid ? profile_table[rewrite.profile] : '0;
    f.wire_length = wire_length;
    f.carries_tag = carries_tag;
    f.rewritten = rewritten;
    f.short_gap = short_gap;
    f.dropped   = dropped;
    f.stored    = with_fcs;
    if (!dropped) expected[port].push_back(f);
    reports_expected.push_back(f);

    mismatch = (rewrite.vlan_mode == VLAN_SET || rewrite.vlan_mode == VLAN_STRIP) && data.size() >= 16
               && ((data[12] == 8'h81 && data[13] == 8'h00) != flags[FLAG_TAGGED]);
    if (!dropped) begin
      want_frames[port]++;
      want_bytes[port] += wire_length + 4;
      if (mismatch) want_mismatch[port]++;
    end

    e.sched_time  = sched;
    e.stream      = STREAM_W'(stream);
    e.frame_addr  = FRAME_ADDR_W'(next_addr / 8);
    e.length      = LEN_W'(data.size());
    e.flags       = flags;
    e.seq         = seq;
    e.stamp       = f.stamp;
    e.wire_length = WIRE_W'(wire_length);
    e.rewrite     = rewrite;
    pending[port].push_back(e);

    // alternate between the two 8-byte phases of a unit
    next_addr = ((next_addr + with_fcs.size() + 7) / 8) * 8 + ((next_addr / 8) % 2 == 0 ? 8 : 16);
  endtask

  // The stamper's part: bytes after the SFD for a frame launched at launch.
  function automatic void wire_bytes(input frame_t f, input longint launch, output logic [7:0] w [$]);
    logic [7:0] b [$];
    logic [15:0] tci;
    logic [31:0] fcs;
    int seq_at, time_at, ip;

    b = {};
    for (int i = 0; i < f.length; i++) b.push_back(f.stored[i]);

    // tag
    tci = f.profile.tci;
    if (f.rewrite.vlan_mode == VLAN_SET && f.carries_tag) begin
      b[14] = tci[15:8];
      b[15] = tci[7:0];
    end else if (f.rewrite.vlan_mode == VLAN_SET && f.length >= 16) begin
      b.insert(12, tci[7:0]);
      b.insert(12, tci[15:8]);
      b.insert(12, 8'h00);
      b.insert(12, 8'h81);
    end else if (f.rewrite.vlan_mode == VLAN_STRIP && f.carries_tag) begin
      repeat (4) b.delete(12);
    end

    // padding
    if (!f.flags[FLAG_KEEP_FCS] || f.rewritten)
      while (b.size() < 60) b.push_back(8'h00);

    // addresses, over stored bytes only
    if (f.rewrite.profile_valid)
      for (int i = 0; i < 6; i++) begin
        if (f.profile.replace_destination && i < f.length) b[i] = f.profile.destination[8*(5-i) +: 8];
        if (f.profile.replace_source && 6 + i < f.length) b[6 + i] = f.profile.source[8*(5-i) +: 8];
      end

    // stamps and checksums at the offsets of the ring entry
    seq_at  = int'(f.stamp.seq_offset);
    time_at = int'(f.stamp.time_offset);
    ip      = int'(f.stamp.ip_offset);
    if (f.flags[FLAG_STAMP_SEQ])
      for (int i = 0; i < 4; i++) b[seq_at + i] = f.seq[8*(3-i) +: 8];
    if (f.flags[FLAG_STAMP_TIME])
      for (int i = 0; i < 8; i++) b[time_at + i] = 8'(launch >> (8*(7-i)));
    if (f.stamp.csum_kind == CSUM_IPID_UDP) begin
      b[ip + 4] = f.seq[15:8];
      b[ip + 5] = f.seq[7:0];
      ip_checksum(b, ip);
    end
    if (f.stamp.csum_kind != CSUM_NONE) udp_checksum(b, ip, 1);

    // FCS
    if (f.flags[FLAG_KEEP_FCS] && !f.rewritten) begin
      for (int i = 0; i < 4; i++) b.push_back(f.stored[f.length + i]);
    end else begin
      fcs = fcs_of(b);
      if (f.flags[FLAG_KEEP_FCS] && f.flags[FLAG_FCS_BAD]) fcs = ~fcs;
      for (int i = 0; i < 4; i++) b.push_back(fcs[8*i +: 8]);
    end
    w = b;
  endfunction

  // ring writes and watermarks
  for (genvar p = 0; p < P; p++) begin : g_sched
    initial begin
      ring_wr_valid[p] = 0;
      ring_wr_epoch[p] = 0;
      wm_valid[p] = 0;
      wm_value[p] = 0;
      post_valid[p] = 0;
      post[p] = '0;
    end

    // Entries are sent on credits, counted from the ring's freed pointer as the
    // scheduler does.
    logic                session_up = 0;
    logic [RING_PTR_W:0] sent = '0;

    always @(posedge clk_sched) begin
      ring_wr_valid[p] <= 1'b0;
      if (!ring_up[p]) begin
        session_up <= 1'b0;
      end else if (!session_up) begin
        session_up       <= 1'b1;
        ring_wr_epoch[p] <= ring_epoch[p];
        sent             <= '0;
      end else if (ring_epoch[p] == ring_wr_epoch[p] && !ring_wr_valid[p] && pending[p].size() > 0
                   && (RING_PTR_W+1)'(sent - ring_freed[p]) < (RING_PTR_W+1)'(RING_DEPTH - 1)) begin
        ring_wr_valid[p] <= 1'b1;
        ring_wr_entry[p] <= pending[p].pop_front();
        sent             <= sent + 1'b1;
      end
      wm_valid[p] <= !wm_valid[p];
      wm_value[p] <= 64'd1_000_000_000;
    end
  end

  // memory responder: requests taken in tx, served in mem, retired in order
  localparam int MEM_BYTES = 1 << 21;
  logic [7:0] image [MEM_BYTES];

  typedef struct {
    logic [20:0] line;
    logic [1:0]  first;
    logic [1:0]  count;
    logic [9:0]  buf_unit;
  } line_t;

  line_t lines [P][$];

  for (genvar p = 0; p < P; p++) begin : g_mem
    assign line_req_ready[p] = !rst_tx;

    always @(posedge clk_tx) begin
      if (line_req_valid[p] && line_req_ready[p])
        lines[p].push_back('{line: line_req_line[p], first: line_req_first_unit[p],
                             count: line_req_unit_count[p], buf_unit: line_req_buf_unit[p]});
    end

    initial begin
      buf_wr_en[p] = 0;
      line_retired[p] = 0;
      forever begin
        line_t l;
        int words;
        @(posedge clk_mem);
        buf_wr_en[p] <= 0;
        line_retired[p] <= 0;
        if (lines[p].size() == 0 || rst_mem) continue;
        l = lines[p].pop_front();
        repeat (6) @(posedge clk_mem);
        words = (int'(l.count) + 1) * 4;
        for (int w = 0; w < words; w++) begin
          int byte_addr;
          byte_addr = int'(l.line) * 64 + int'(l.first) * 16 + w * 4;
          buf_wr_en[p]   <= 1;
          buf_wr_addr[p] <= 12'({l.buf_unit, 2'b00} + 12'(w));
          buf_wr_data[p] <= {image[byte_addr+3], image[byte_addr+2], image[byte_addr+1], image[byte_addr]};
          @(posedge clk_mem);
        end
        buf_wr_en[p] <= 0;
        line_retired[p] <= 1;
      end
    end
  end

  // Line requests must cover the stored bytes, the FCS too when it is kept,
  // whatever the rewrite does to the frame.
  line_t refill_lines [P][$];
  refill_t refill_frame [P];
  bit refill_started [P] = '{default: 0};
  int requests_checked = 0;

  function automatic void expected_lines(input refill_t frame, output line_t want [$]);
    int first_unit, last_unit;
    want = {};
    if (frame.stored_length <= 0 && frame.addr % 16 == 0) return;
    first_unit = frame.addr / 16;
    last_unit  = (frame.addr + frame.stored_length - 1) / 16;
    for (int unit = first_unit; unit <= last_unit; unit++) begin
      if (unit == first_unit || unit % 4 == 0)
        want.push_back('{line: 21'(unit / 4), first: 2'(unit % 4), count: 2'd0, buf_unit: 10'd0});
      else
        want[want.size() - 1].count = want[want.size() - 1].count + 2'd1;
    end
  endfunction

  task automatic check_frame_done(input int p);
    if (refill_started[p] && refill_lines[p].size() != 0)
      fail($sformatf("port %0d frame at %h: %0d line requests missing", p, refill_frame[p].addr,
                     refill_lines[p].size()));
    refill_lines[p] = {};
  endtask

  task automatic start_refill(input int p, input int addr);
    check_frame_done(p);
    if (refill_frames[p].size() == 0) begin
      fail($sformatf("port %0d: refill took an entry at %h that was never written", p, addr));
      refill_started[p] = 0;
      return;
    end
    refill_frame[p] = refill_frames[p].pop_front();
    refill_started[p] = 1;
    if (refill_frame[p].addr != addr)
      fail($sformatf("port %0d: refill took the entry at %h, expected %h", p, addr, refill_frame[p].addr));
    expected_lines(refill_frame[p], refill_lines[p]);
  endtask

  task automatic check_request(input int p);
    line_t want;
    if (refill_lines[p].size() == 0) begin
      fail($sformatf("port %0d: extra line request for line %0d", p, line_req_line[p]));
      return;
    end
    want = refill_lines[p].pop_front();
    if (line_req_line[p] != want.line || line_req_first_unit[p] != want.first || line_req_unit_count[p] != want.count)
      fail($sformatf("port %0d frame at %h: line %0d first unit %0d unit count %0d, expected %0d, %0d, %0d", p,
                     refill_frame[p].addr, line_req_line[p], line_req_first_unit[p], line_req_unit_count[p],
                     want.line, want.first, want.count));
    requests_checked++;
  endtask

  for (genvar p = 0; p < P; p++) begin : g_refill_check
    always @(posedge clk_tx) begin
      if (line_req_valid[p] && line_req_ready[p]) check_request(p);
      if (dut.g_port[p].port.refill.entry_valid && dut.g_port[p].port.refill.entry_ready && !rst_tx)
        start_refill(p, int'(dut.g_port[p].port.refill.entry_frame_addr) * 8);
    end
  end

  // RGMII decoder
  logic [7:0] frame_bytes [P][$];
  longint     frame_start [P];
  longint     last_end_ns [P];
  bit         in_frame [P];
  bit         gigabit_tb [P];
  int         frames_seen [P];
  logic [3:0] low_nibble [P];
  bit         have_low [P];
  bit         txc_last [P];

  int frames_checked = 0, frames_failed = 0;
  string failed_names [$];

  task automatic finish_frame(input int p);
    frame_t f;
    logic [7:0] w [$];
    longint launch;
    string where;
    int errors_before, wrong_bytes, first_wrong;
    where = $sformatf("port %0d frame %0d", p, frames_seen[p]);
    frames_seen[p]++;
    if (expected[p].size() == 0) begin
      fail($sformatf("%s: unexpected frame of %0d bytes", where, frame_bytes[p].size()));
      return;
    end
    f = expected[p].pop_front();
    where = $sformatf("%s (%s)", where, f.name);
    errors_before = errors;
    launch = (frame_start[p] - 1) * 8;

    for (int i = 0; i < 7; i++)
      if (frame_bytes[p][i] != 8'h55) fail($sformatf("%s: preamble byte %0d is %h", where, i, frame_bytes[p][i]));
    if (frame_bytes[p][7] != 8'hD5) fail($sformatf("%s: SFD is %h", where, frame_bytes[p][7]));
    if (launch != f.launch) fail($sformatf("%s: launched at %0d, expected %0d", where, launch, f.launch));

    wire_bytes(f, launch, w);
    if (w.size() != f.wire_length + 4)
      fail($sformatf("%s: reference gives %0d bytes for a wire length of %0d", where, w.size(), f.wire_length));
    if (frame_bytes[p].size() - 8 != f.wire_length + 4)
      fail($sformatf("%s: %0d bytes after the SFD, expected %0d", where, frame_bytes[p].size() - 8, f.wire_length + 4));

    // frame bytes, then the FCS on its own
    wrong_bytes = 0;
    first_wrong = -1;
    for (int i = 0; i < w.size() - 4 && 8 + i < frame_bytes[p].size(); i++)
      if (frame_bytes[p][8 + i] != w[i]) begin
        if (first_wrong < 0) first_wrong = i;
        wrong_bytes++;
      end
    if (first_wrong >= 0) begin
      string seen, want;
      seen = "";
      want = "";
      for (int i = first_wrong; i < first_wrong + 8 && i < w.size() - 4 && 8 + i < frame_bytes[p].size(); i++) begin
        seen = {seen, $sformatf(" %h", frame_bytes[p][8 + i])};
        want = {want, $sformatf(" %h", w[i])};
      end
      fail($sformatf("%s: %0d bytes differ, first at %0d:%s, expected%s", where, wrong_bytes, first_wrong, seen, want));
    end
    if (frame_bytes[p].size() - 8 == w.size()) begin
      logic [31:0] seen_fcs, want_fcs;
      for (int i = 0; i < 4; i++) begin
        seen_fcs[8*i +: 8] = frame_bytes[p][8 + w.size() - 4 + i];
        want_fcs[8*i +: 8] = w[w.size() - 4 + i];
      end
      if (seen_fcs != want_fcs) begin
        logic [7:0] sent [$];
        logic [31:0] over_sent;
        for (int i = 8; i < frame_bytes[p].size() - 4; i++) sent.push_back(frame_bytes[p][i]);
        over_sent = fcs_of(sent);
        fail($sformatf("%s: FCS %h, expected %h (%s)", where, seen_fcs, want_fcs,
                       seen_fcs == over_sent ? "good for the bytes sent" : seen_fcs == ~over_sent
                       ? "inverted for the bytes sent" : "neither good nor inverted for the bytes sent"));
      end
    end

    frames_checked++;
    if (errors != errors_before) begin
      frames_failed++;
      failed_names.push_back($sformatf("port %0d %s", p, f.name));
    end
    $display("%0t port %0d %s: launched at %0d (s %0d), %0d bytes", $time, p, f.name, launch, f.sched,
             frame_bytes[p].size() - 8);
  endtask

  task automatic frame_edge(input int p, input bit ctl);
    if (ctl && !in_frame[p]) begin
      in_frame[p] = 1;
      frame_start[p] = longint'(tick);
      frame_bytes[p] = {};
      if (last_end_ns[p] > 0 && longint'(tick) * 8 - last_end_ns[p] < (gigabit_tb[p] ? 96 : 960))
        fail($sformatf("port %0d: gap of %0d ns", p, longint'(tick) * 8 - last_end_ns[p]));
    end else if (!ctl && in_frame[p]) begin
      in_frame[p] = 0;
      last_end_ns[p] = longint'(tick) * 8;
      finish_frame(p);
    end
  endtask

  for (genvar p = 0; p < P; p++) begin : g_decode
    initial begin
      logic [3:0] low;
      in_frame[p] = 0;
      last_end_ns[p] = 0;
      frames_seen[p] = 0;
      have_low[p] = 0;
      txc_last[p] = 0;

      // The output cells hold a power-up value until the MAC's reset copy
      // sees its first clock edge, so the first two cycles are skipped.
      repeat (2) @(posedge clk_tx);
      forever begin
        @(posedge clk_tx);
        #2;
        if (gigabit_tb[p]) begin
          frame_edge(p, rgmii_tx_ctl[p]);
          low = rgmii_txd[p];
          #4;
          if (in_frame[p]) frame_bytes[p].push_back({rgmii_txd[p], low});
        end else begin
          frame_edge(p, rgmii_tx_ctl[p]);
          for (int half = 0; half < 2; half++) begin
            if (rgmii_txc[p] && !txc_last[p] && in_frame[p]) begin
              if (!have_low[p]) begin
                low_nibble[p] = rgmii_txd[p];
                have_low[p] = 1;
              end else begin
                frame_bytes[p].push_back({rgmii_txd[p], low_nibble[p]});
                have_low[p] = 0;
              end
            end
            if (!in_frame[p]) have_low[p] = 0;
            txc_last[p] = rgmii_txc[p];
            if (half == 0) #4;
          end
        end
      end
    end
  end

  // launch reports carry the stored length
  // Each leave's report is taken as its port makes it, and a collected report
  // with a run stands for that many drops more.
  launch_report_t made [P][$];

  for (genvar p = 0; p < P; p++) begin : g_made
    always @(posedge clk_tx)
      if (dut.planner.g_plan[p].plan.leave_q) made[p].push_back(dut.planner.g_plan[p].plan.report_new);
  end

  task automatic check_report(launch_report_t r);
    frame_t f;
    int found;
    found = -1;
    foreach (reports_expected[i])
      if (found < 0 && reports_expected[i].port == int'(r.port)) found = i;
    if (found < 0) begin
      fail($sformatf("unexpected report from port %0d", r.port));
    end else begin
      f = reports_expected[found];
      reports_expected.delete(found);
      if (int'(r.stream) != f.stream || longint'(r.sched_time) != f.sched || r.dropped != f.dropped
          || int'(r.length) != f.length || r.short_gap != f.short_gap
          || (!f.dropped && longint'(r.launch_time) != f.launch))
        fail($sformatf("report port %0d (%s): stream %0d s %0d launch %0d length %0d dropped %0d short %0d, expected %0d %0d %0d %0d %0d %0d",
                       r.port, f.name, r.stream, r.sched_time, r.launch_time, r.length, r.dropped,
                       r.short_gap, f.stream, f.sched, f.launch, f.length, f.dropped, f.short_gap));
    end
  endtask

  always @(posedge clk_sched) begin
    if (rep_valid && rep_ready) begin
      launch_report_t first;
      int at;
      first     = rep;
      first.run = '0;
      at = -1;
      foreach (made[rep.port][i])
        if (at < 0 && made[rep.port][i] == first) at = i;
      if (at < 0) begin
        if (rep.run != '0) fail($sformatf("port %0d: run of %0d drops that the port never made", rep.port, rep.run + 1));
        check_report(first);
      end else begin
        repeat (at) void'(made[rep.port].pop_front());
        for (int i = 0; i <= int'(rep.run); i++) begin
          launch_report_t r;
          if (made[rep.port].size() == 0) begin
            fail($sformatf("port %0d: run of %0d drops longer than the leaves made", rep.port, rep.run + 1));
            break;
          end
          r = made[rep.port].pop_front();
          if (rep.run != '0 && (!r.dropped || r.marker))
            fail($sformatf("port %0d: run of %0d drops covers stream %0d s %0d", rep.port, rep.run + 1, r.stream,
                           r.sched_time));
          check_report(r);
        end
      end
    end
  end

  // register access
  task automatic reg_access(input bit write, input logic [19:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    @(posedge clk_tx);
    reg_valid <= 1;
    reg_req   <= '{write: write, addr: addr, wdata: wdata};
    @(posedge clk_tx);
    reg_valid <= 0;
    while (!reg_resp_valid) @(posedge clk_tx);
    rdata = reg_resp.rdata;
    error = reg_resp.error;
  endtask

  task automatic reg_write(input logic [19:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    bit error;
    reg_access(1, addr, wdata, unused, error);
    if (error) fail($sformatf("write of %h to %h refused", wdata, addr));
  endtask

  task automatic check_counter(input int p, input int offset, input longint want, input string name);
    logic [31:0] low, high;
    bit error_low, error_high;
    reg_access(0, 20'h01000 + 20'(p * 'h100 + offset), 0, low, error_low);
    reg_access(0, 20'h01000 + 20'(p * 'h100 + offset + 4), 0, high, error_high);
    if (error_low || error_high) fail($sformatf("port %0d %s read refused", p, name));
    else if ({high, low} != want) fail($sformatf("port %0d %s is %0d, expected %0d", p, name, {high, low}, want));
  endtask

  task automatic check_counters(input string phase);
    for (int p = 0; p < P; p++) begin
      check_counter(p, 'h08, want_frames[p], {phase, " FRAMES_SENT"});
      check_counter(p, 'h10, want_bytes[p], {phase, " BYTES_SENT"});
      check_counter(p, 'h38, want_mismatch[p], {phase, " TAG_MISMATCH"});
      $display("counters %s port %0d: frames %0d, bytes %0d, tag mismatches %0d expected", phase, p,
               want_frames[p], want_bytes[p], want_mismatch[p]);
    end
  endtask

  task automatic wait_until(input longint ns);
    while (longint'(tick) * 8 < ns) @(posedge clk_tx);
  endtask

  task automatic write_profile(input int n, input profile_t v);
    for (int word = 0; word < 4; word++) reg_write(profile_address(n, word), profile_word(v, word));
    profile_table[n] = v;
  endtask

  task automatic check_profile(input int n, input string when);
    logic [31:0] rdata;
    bit error;
    for (int word = 0; word < 4; word++) begin
      reg_access(0, profile_address(n, word), 0, rdata, error);
      if (error) fail($sformatf("%s: read of profile %0d word %0d refused", when, n, word));
      else if (rdata != profile_word(profile_table[n], word))
        fail($sformatf("%s: profile %0d word %0d reads %h, expected %h", when, n, word, rdata,
                       profile_word(profile_table[n], word)));
    end
  endtask

  // A profile read waits while ports read their copies, at most 320 tx
  // cycles beyond the time it takes on an idle port.
  int idle_read_cycles = -1, busy_read_cycles = 0, busy_reads = 0;

  task automatic timed_profile_read(input int n, input int word, input string when);
    logic [31:0] rdata;
    int cycles;
    @(posedge clk_tx);
    reg_valid <= 1;
    reg_req   <= '{write: 1'b0, addr: profile_address(n, word), wdata: 32'd0};
    @(posedge clk_tx);
    reg_valid <= 0;
    cycles = 1;
    while (!reg_resp_valid) begin
      @(posedge clk_tx);
      cycles++;
    end
    rdata = reg_resp.rdata;
    if (reg_resp.error) fail($sformatf("%s: read of profile %0d word %0d refused", when, n, word));
    else if (rdata != profile_word(profile_table[n], word))
      fail($sformatf("%s: profile %0d word %0d reads %h, expected %h", when, n, word, rdata,
                     profile_word(profile_table[n], word)));
    if (idle_read_cycles < 0) begin
      idle_read_cycles = cycles;
    end else begin
      busy_reads++;
      if (cycles > busy_read_cycles) busy_read_cycles = cycles;
      if (cycles > idle_read_cycles + 320)
        fail($sformatf("%s: profile read answered after %0d cycles, %0d when idle", when, cycles, idle_read_cycles));
    end
  endtask

  task automatic port_status(input int p, output logic [31:0] value);
    bit error;
    reg_access(0, 20'h01004 + 20'(p * 'h100), 0, value, error);
    if (error) fail($sformatf("PORT_STATUS %0d read refused", p));
  endtask

  // Frames go out in chains. The first of a chain leaves at its s, on a whole
  // microsecond, and every later one at the end of the one before plus the
  // minimum gap, its own s being earlier, so each launch follows from the wire
  // length before it. A chain ends after a few frames, so a wrong length moves
  // the launches of its own chain only.
  localparam int CHAIN_FRAMES = 6;

  longint chain_next [P] = '{default: 0};
  longint chain_sched [P] = '{default: 0};
  int     chain_left [P] = '{default: 0};
  logic [31:0] seq_next [P] = '{32'h1000_0000, 32'h2100_0000, 32'h3200_0000, 32'h4300_0000};
  bit     stream_begun [P] = '{default: 0};

  task automatic chain(input string name, input int port, input logic [7:0] data [$], input logic [7:0] flags,
                       input stamp_cfg_t stamp, input rewrite_cfg_t rewrite);
    longint launch, sched, byte_ns;
    bit first;
    int wire_length;
    first   = chain_left[port] == 0;
    byte_ns = gigabit_tb[port] ? 8 : 80;
    if (first) begin
      launch = ((chain_next[port] + 4000 + 999) / 1000) * 1000;
      sched  = launch;
      chain_left[port] = CHAIN_FRAMES;
    end else begin
      launch = chain_next[port];
      sched  = launch - 1000 > chain_sched[port] ? launch - 1000 : chain_sched[port];
    end
    // Every stream begins with a first of set, as the scheduler writes it.
    add_frame($sformatf("%s %0d Mb/s", name, gigabit_tb[port] ? 1000 : 100), port, port + 1, sched, launch,
              data, stream_begun[port] ? flags : flags | 8'h08, seq_next[port], stamp, rewrite, !first, wire_length);
    stream_begun[port] = 1;
    seq_next[port] += 32'h0001_0203;
    chain_left[port]--;
    chain_sched[port] = sched;
    chain_next[port] = launch + (8 + wire_length + 4 + 12) * byte_ns;
  endtask

  function automatic longint chains_end();
    longint last = 0;
    for (int p = 0; p < P; p++) if (chain_next[p] > last) last = chain_next[p];
    return last;
  endfunction

  task automatic end_chains();
    for (int p = 0; p < P; p++) chain_left[p] = 0;
  endtask

  // Ring entries are written at once, so a new phase starts its chains well
  // after the present time.
  task automatic start_chains(input int port);
    chain_left[port] = 0;
    chain_next[port] = longint'(tick) * 8 + 20000;
  endtask

  task automatic check_drained(input string phase);
    for (int p = 0; p < P; p++)
      if (expected[p].size() != 0) fail($sformatf("%s: port %0d: %0d frames not seen", phase, p, expected[p].size()));
    if (reports_expected.size() != 0) fail($sformatf("%s: %0d reports missing", phase, reports_expected.size()));
  endtask

  localparam logic [7:0] SEQ = 8'h01, TIME = 8'h02, KEEP = 8'h04, FIRST = 8'h08, TAGGED = 8'h40, FCS_BAD = 8'h80;

  function automatic rewrite_cfg_t with_profile(input int profile, input vlan_mode_e mode);
    return '{profile_valid: profile >= 0, profile: PROFILE_W'(profile < 0 ? 0 : profile), vlan_mode: mode};
  endfunction

  function automatic string mode_name(input vlan_mode_e mode);
    return mode == VLAN_KEEP ? "keep" : mode == VLAN_SET ? "set" : "strip";
  endfunction

  function automatic string profile_name(input int profile);
    return profile < 0 ? "no profile" : $sformatf("profile %0d", profile);
  endfunction

  function automatic logic [7:0] fcs_flags(input int fcs);
    return fcs == 0 ? 8'h00 : fcs == 1 ? KEEP : KEEP | FCS_BAD;
  endfunction

  function automatic string fcs_name(input int fcs);
    return fcs == 0 ? "FCS added" : fcs == 1 ? "FCS kept good" : "FCS kept bad";
  endfunction

  // stamps in the UDP payload, offsets in the stored frame
  function automatic stamp_cfg_t udp_stamps(input int ip, input csum_kind_e kind);
    return '{seq_offset: OFFSET_W'(ip + 28), time_offset: OFFSET_W'(ip + 32), ip_offset: OFFSET_W'(ip), csum_kind: kind};
  endfunction

  stamp_cfg_t no_stamps = '{seq_offset: 11'd0, time_offset: 11'd0, ip_offset: 11'd0, csum_kind: CSUM_NONE};
  stamp_cfg_t over_addresses = '{seq_offset: 11'd0, time_offset: 11'd4, ip_offset: 11'd0, csum_kind: CSUM_NONE};

  // Profiles 1 to 4 replace the destination only, the source only, both and
  // neither. Profiles 0 and 127 are the ends of the table, and profile 100 is
  // never written.
  int matrix_profiles [7] = '{-1, 1, 2, 3, 4, 0, 127};
  int lengths [6] = '{60, 64, 1514, 1518, 2043, 2047};

  initial begin
    logic [7:0] f [$];
    logic [31:0] rdata;
    bit error;
    int turn, rotation, salt;

    for (int p = 0; p < P; p++) begin
      link_up[p] = 1;
      rx_gigabit[p] = p < 2;
      rx_clock_present[p] = 1;
      pause_valid[p] = 0;
      pause_quanta[p] = 0;
      gigabit_tb[p] = p < 2;
    end
    foreach (image[i]) image[i] = 8'(i * 13);
    foreach (profile_table[n]) profile_table[n] = '0;

    #100;
    rst_tx = 0; rst_time = 0; rst_sched = 0; rst_mem = 0; rst_rx_common = 0;

    // ports 0 and 1 at 1000 Mb/s, ports 2 and 3 at 100 Mb/s
    wait_until(10000);
    for (int p = 0; p < P; p++) reg_write(20'h01000 + 20'(p * 'h100), p < 2 ? 32'h101 : 32'h100);

    // profile readback, and zero content before any write
    check_profile(100, "after configuration");
    write_profile(1, '{destination: 48'h02_11_22_33_44_55, source: 48'h0A_0B_0C_0D_0E_0F, tci: 16'h6123, spare: 14'd0,
                       replace_destination: 1, replace_source: 0});
    write_profile(2, '{destination: 48'h12_34_56_78_9A_BC, source: 48'h02_AA_BB_CC_DD_EE, tci: 16'hBFFE, spare: 14'd0,
                       replace_destination: 0, replace_source: 1});
    write_profile(3, '{destination: 48'hFF_FF_FF_FF_FF_FF, source: 48'h02_00_5E_10_00_01, tci: 16'h0001, spare: 14'd0,
                       replace_destination: 1, replace_source: 1});
    write_profile(4, '{destination: 48'h01_80_C2_00_00_0E, source: 48'h00_1B_21_3C_4D_5E, tci: 16'h8765, spare: 14'd0,
                       replace_destination: 0, replace_source: 0});
    write_profile(0, '{destination: 48'h00_00_00_00_00_01, source: 48'h80_00_00_00_00_00, tci: 16'hF000, spare: 14'd0,
                       replace_destination: 1, replace_source: 1});
    write_profile(127, '{destination: 48'hA5_5A_C3_3C_96_69, source: 48'h5A_A5_3C_C3_69_96, tci: 16'h1FFF, spare: 14'h2A5C,
                         replace_destination: 1, replace_source: 1});
    write_profile(9, '{destination: 48'h02_09_09_09_09_09, source: 48'h02_90_90_90_90_90, tci: 16'h0909, spare: 14'd0,
                       replace_destination: 1, replace_source: 1});
    foreach (matrix_profiles[i]) if (matrix_profiles[i] >= 0) check_profile(matrix_profiles[i], "after writing");
    check_profile(9, "after writing");
    check_profile(100, "after writing others");
    timed_profile_read(3, 1, "idle");

    // Stream entries are in flight from here on, as the scheduler reports them.
    wait_until(40000);
    any_enabled = 1;
    for (int p = 0; p < P; p++) start_chains(p);

    // Every VLAN mode on tagged and untagged stored frames, at every length
    // and with every FCS treatment, at both speeds. Profiles and checksum
    // kinds rotate, and set always takes a profile here.
    rotation = 0;
    salt = 0;
    for (int speed = 0; speed < 2; speed++) begin
      turn = 0;
      for (int mode = 0; mode < 3; mode++)
        for (int with_tag = 0; with_tag < 2; with_tag++)
          foreach (lengths[li])
            for (int fcs = 0; fcs < 3; fcs++) begin
              int port, profile, ip;
              csum_kind_e kind;
              port = speed * 2 + turn % 2;
              turn++;
              profile = matrix_profiles[rotation % 7];
              rotation++;
              if (mode == VLAN_SET && profile < 0) begin
                profile = matrix_profiles[rotation % 7];
                rotation++;
              end
              kind = csum_kind_e'((mode + with_tag + li + fcs) % 3);
              ip = with_tag ? 18 : 14;
              make_frame(f, lengths[li], with_tag ? 16'h8100 : 16'h0800, salt, ip);
              if (with_tag) begin
                f[14] = 8'h20 | 8'(salt % 16);
                f[15] = 8'(salt);
              end
              salt++;
              chain($sformatf("%s %s L=%0d, %s, %s, %s", mode_name(vlan_mode_e'(mode)),
                              with_tag ? "tagged" : "untagged", lengths[li], fcs_name(fcs), profile_name(profile),
                              kind == CSUM_NONE ? "no checksum" : kind == CSUM_UDP ? "UDP" : "IPv4 id and UDP"),
                    port, f, SEQ | TIME | fcs_flags(fcs) | (with_tag ? TAGGED : 8'h00), udp_stamps(ip, kind),
                    with_profile(profile, vlan_mode_e'(mode)));
            end
    end
    end_chains();

    // profile reads while the frames leave
    begin
      int n;
      n = 0;
      while (longint'(tick) * 8 < chains_end()) begin
        timed_profile_read(matrix_profiles[1 + n % 6], n % 4, "during the matrix");
        n++;
        repeat (37 + n % 50) @(posedge clk_tx);
      end
    end
    $display("profile reads: %0d during traffic, longest %0d cycles, %0d when idle", busy_reads,
             busy_read_cycles, idle_read_cycles);

    wait_until(chains_end() + 20000);
    check_drained("matrix");
    check_counters("matrix");

    // Special cases on every port, so at both speeds.
    for (int p = 0; p < P; p++) begin
      start_chains(p);

      // 16-byte threshold
      make_frame(f, 15, 16'h8100, 70 + p, 0);
      chain("threshold L=15 bit 6 strip", p, f, TAGGED, no_stamps, with_profile(-1, VLAN_STRIP));
      chain("threshold L=15 bit 6 set FCS kept", p, f, TAGGED | KEEP, no_stamps, with_profile(-1, VLAN_SET));
      chain("threshold L=15 bit 6 clear strip profile 4", p, f, 8'h00, no_stamps, with_profile(4, VLAN_STRIP));
      make_frame(f, 15, 16'h0800, 71 + p, 0);
      chain("threshold L=15 untagged set profile 1 FCS kept", p, f, KEEP, no_stamps, with_profile(1, VLAN_SET));
      make_frame(f, 16, 16'h8100, 72 + p, 0);
      chain("threshold L=16 tagged strip", p, f, TAGGED, no_stamps, with_profile(-1, VLAN_STRIP));
      chain("threshold L=16 tagged strip FCS kept bad", p, f, TAGGED | KEEP | FCS_BAD, no_stamps,
            with_profile(-1, VLAN_STRIP));
      chain("threshold L=16 tagged set profile 2", p, f, TAGGED, no_stamps, with_profile(2, VLAN_SET));
      chain("threshold L=16 tagged keep FCS kept", p, f, TAGGED | KEEP, no_stamps, with_profile(-1, VLAN_KEEP));
      make_frame(f, 16, 16'h0800, 73 + p, 0);
      chain("threshold L=16 untagged set profile 3 FCS kept", p, f, KEEP, no_stamps, with_profile(3, VLAN_SET));
      end_chains();

      // below 12 bytes only the stored bytes take the addresses
      make_frame(f, 0, 16'h0000, 74 + p, 0);
      chain("L=0 profile 3", p, f, 8'h00, no_stamps, with_profile(3, VLAN_SET));
      chain("L=0 profile 3 FCS kept", p, f, KEEP, no_stamps, with_profile(3, VLAN_KEEP));
      make_frame(f, 5, 16'h0000, 75 + p, 0);
      chain("L=5 profile 1 FCS kept bad", p, f, KEEP | FCS_BAD, no_stamps, with_profile(1, VLAN_STRIP));
      make_frame(f, 8, 16'h0000, 76 + p, 0);
      chain("L=8 profile 127", p, f, 8'h00, no_stamps, with_profile(127, VLAN_KEEP));
      make_frame(f, 11, 16'h0000, 77 + p, 0);
      chain("L=11 profile 2 FCS kept", p, f, KEEP, no_stamps, with_profile(2, VLAN_SET));
      end_chains();

      // stored bytes 12 and 13 against bit 6
      make_frame(f, 64, 16'h8100, 80 + p, 0);
      chain("mismatch 8100 without bit 6, set profile 3", p, f, 8'h00, no_stamps, with_profile(3, VLAN_SET));
      chain("mismatch 8100 without bit 6, strip", p, f, 8'h00, no_stamps, with_profile(-1, VLAN_STRIP));
      chain("mismatch 8100 without bit 6, keep", p, f, 8'h00, no_stamps, with_profile(-1, VLAN_KEEP));
      make_frame(f, 64, 16'h0800, 81 + p, 0);
      chain("mismatch 0800 with bit 6, strip profile 1 FCS kept", p, f, TAGGED | KEEP, no_stamps,
            with_profile(1, VLAN_STRIP));
      chain("mismatch 0800 with bit 6, set profile 2", p, f, TAGGED, no_stamps, with_profile(2, VLAN_SET));
      chain("mismatch 0800 with bit 6, keep profile 3", p, f, TAGGED, no_stamps, with_profile(3, VLAN_KEEP));
      end_chains();
      make_frame(f, 1518, 16'h88A8, 82 + p, 0);
      chain("mismatch 88A8 with bit 6, strip", p, f, TAGGED, no_stamps, with_profile(-1, VLAN_STRIP));
      make_frame(f, 64, 16'h8101, 83 + p, 0);
      chain("no mismatch 8101 without bit 6, set profile 4", p, f, 8'h00, no_stamps, with_profile(4, VLAN_SET));
      make_frame(f, 15, 16'h8100, 84 + p, 0);
      chain("no mismatch below 16, 8100 without bit 6, set", p, f, 8'h00, no_stamps, with_profile(3, VLAN_SET));
      end_chains();

      // stamps and checksums at moved offsets
      make_frame(f, 128, 16'h0800, 90 + p, 14);
      chain("moved stamps, insert, IPv4 id and UDP, FCS kept", p, f, SEQ | TIME | KEEP, udp_stamps(14, CSUM_IPID_UDP),
            with_profile(3, VLAN_SET));
      make_frame(f, 200, 16'h0000, 91 + p, 17);
      chain("moved stamps, insert, IPv4 at 17", p, f, SEQ | TIME, udp_stamps(17, CSUM_IPID_UDP),
            with_profile(1, VLAN_SET));
      make_frame(f, 128, 16'h8100, 92 + p, 18);
      chain("moved stamps, strip, UDP", p, f, SEQ | TIME | TAGGED, udp_stamps(18, CSUM_UDP),
            with_profile(2, VLAN_STRIP));
      make_frame(f, 300, 16'h8100, 93 + p, 19);
      chain("moved stamps, strip, IPv4 at 19, FCS kept bad", p, f, SEQ | TIME | TAGGED | KEEP | FCS_BAD,
            udp_stamps(19, CSUM_IPID_UDP), with_profile(-1, VLAN_STRIP));
      make_frame(f, 128, 16'h8100, 94 + p, 18);
      chain("stamps, TCI changed, IPv4 id and UDP", p, f, SEQ | TIME | TAGGED, udp_stamps(18, CSUM_IPID_UDP),
            with_profile(0, VLAN_SET));
      end_chains();
      make_frame(f, 80, 16'h0800, 95 + p, 0);
      chain("stamps over replaced addresses, insert", p, f, SEQ | TIME, over_addresses, with_profile(3, VLAN_SET));
      make_frame(f, 80, 16'h8100, 96 + p, 0);
      chain("time stamp over replaced source, strip", p, f, TIME | TAGGED, over_addresses, with_profile(2, VLAN_STRIP));

      // set without a profile, and with a profile never written
      make_frame(f, 64, 16'h0800, 97 + p, 0);
      chain("set without profile, untagged", p, f, 8'h00, no_stamps, with_profile(-1, VLAN_SET));
      make_frame(f, 64, 16'h8100, 98 + p, 0);
      chain("set without profile, tagged", p, f, TAGGED, no_stamps, with_profile(-1, VLAN_SET));
      make_frame(f, 64, 16'h0800, 99 + p, 0);
      chain("set, profile 100 never written", p, f, 8'h00, no_stamps, with_profile(100, VLAN_SET));
      make_frame(f, 100, 16'h8100, 100 + p, 0);
      chain("keep, profile 100 never written, FCS kept", p, f, TAGGED | KEEP, no_stamps, with_profile(100, VLAN_KEEP));
      end_chains();
    end

    wait_until(chains_end() + 20000);
    check_drained("special cases");
    check_counters("special cases");

    // Profile writes are refused while PORT_STATUS bit 5 is set, first with
    // the configuration locked.
    begin
      profile_t changed;
      longint start, finish;
      changed = '{destination: 48'h02_0A_0B_0C_0D_0E, source: 48'h02_E0_D0_C0_B0_A0, tci: 16'h4ABC, spare: 14'd0,
                  replace_destination: 1, replace_source: 1};

      repeat (20) @(posedge clk_tx);
      for (int p = 0; p < P; p++) begin
        port_status(p, rdata);
        if (!rdata[5]) fail($sformatf("port %0d status %b with the configuration locked", p, rdata[5:0]));
      end
      reg_access(1, profile_address(9, 0), profile_word(changed, 0), rdata, error);
      if (!error) fail("profile write taken with the configuration locked");
      check_profile(9, "after a write refused while locked");

      // then with only a frame of port 2 on the wire
      any_enabled = 0;
      repeat (20) @(posedge clk_tx);
      for (int p = 0; p < P; p++) begin
        port_status(p, rdata);
        if (rdata[5]) fail($sformatf("port %0d status %b while idle and unlocked", p, rdata[5:0]));
      end
      start_chains(2);
      start = ((chain_next[2] + 4000 + 999) / 1000) * 1000;
      make_frame(f, 1514, 16'h0800, 110, 14);
      chain("long frame during profile writes, profile 9", 2, f, SEQ | TIME, udp_stamps(14, CSUM_UDP),
            with_profile(9, VLAN_SET));
      end_chains();
      finish = chain_next[2] - 12 * 80;
      wait_until(start + 40000);
      port_status(2, rdata);
      if (!rdata[5]) fail($sformatf("port 2 status %b while sending", rdata[5:0]));
      port_status(0, rdata);
      if (rdata[5]) fail($sformatf("port 0 status %b while port 2 sends", rdata[5:0]));
      reg_access(1, profile_address(9, 0), profile_word(changed, 0), rdata, error);
      if (!error) fail("profile write taken while port 2 sends");
      reg_access(1, profile_address(9, 3), profile_word(changed, 3), rdata, error);
      if (!error) fail("profile write taken while port 2 sends");
      check_profile(9, "after writes refused while port 2 sends");

      // taken in the first access after bit 5 clears
      wait_until(finish - 2000);
      do port_status(2, rdata); while (rdata[5]);
      // Two byte times allow for the output registers behind the MAC.
      if (longint'(tick) * 8 < finish - 160)
        fail($sformatf("port 2 bit 5 clear at %0d, frame ends at %0d", longint'(tick) * 8, finish));
      write_profile(9, changed);
      check_profile(9, "after the write once bit 5 cleared");

      // and used by the next frames of ports 0 and 3
      any_enabled = 1;
      for (int p = 0; p < P; p += 3) begin
        start_chains(p);
        make_frame(f, 64, 16'h8100, 111 + p, 18);
        chain("changed profile 9, set", p, f, SEQ | TIME | TAGGED, udp_stamps(18, CSUM_IPID_UDP),
              with_profile(9, VLAN_SET));
        make_frame(f, 64, 16'h0800, 113 + p, 14);
        chain("changed profile 9, set", p, f, SEQ | TIME | KEEP, udp_stamps(14, CSUM_UDP), with_profile(9, VLAN_SET));
        end_chains();
      end
      wait_until(chains_end() + 20000);
      check_drained("profile refusal");
      check_counters("profile refusal");
    end

    // Frames dropped while port 1 is down are not counted, also when their
    // bytes 12 and 13 disagree with bit 6. Stream 2 is under way on the port,
    // so it rejoins at its next first-of-set entry.
    begin
      longint down;
      int wire_length;
      start_chains(1);
      down = ((chain_next[1] + 999) / 1000) * 1000;
      make_frame(f, 64, 16'h8100, 120, 0);
      add_frame("dropped, 8100 without bit 6, set", 1, 30, down + 4000, 0, f, 8'h00, seq_next[1], no_stamps,
                with_profile(3, VLAN_SET), 0, wire_length, 1);
      seq_next[1] += 32'h0001_0203;
      add_frame("dropped, 8100 without bit 6, strip", 1, 30, down + 5000, 0, f, 8'h00, seq_next[1], no_stamps,
                with_profile(-1, VLAN_STRIP), 0, wire_length, 1);
      seq_next[1] += 32'h0001_0203;
      chain_next[1] = down + 10000;
      chain("rejoin, 8100 without bit 6, strip", 1, f, FIRST, no_stamps, with_profile(-1, VLAN_STRIP));
      chain("rejoin, 8100 without bit 6, set", 1, f, 8'h00, no_stamps, with_profile(4, VLAN_SET));
      end_chains();
      wait_until(down);
      link_up[1] = 0;
      wait_until(down + 8000);
      link_up[1] = 1;
      wait_until(chains_end() + 20000);
      check_drained("link down");
      check_counters("link down");
      any_enabled = 0;
    end

    for (int p = 0; p < P; p++) begin
      check_frame_done(p);
      if (refill_frames[p].size() != 0)
        fail($sformatf("port %0d: %0d frames never taken by the refill", p, refill_frames[p].size()));
    end
    $display("line requests: %0d checked", requests_checked);
    $display("frames: %0d checked, %0d with errors", frames_checked, frames_failed);
    foreach (failed_names[i]) $display("failed frame: %s", failed_names[i]);

    if (errors == 0) $display("PASS rewrite unit testbench");
    else $display("FAIL rewrite unit testbench: %0d errors", errors);
    $finish;
  end

  initial begin
    #30_000_000;
    fail("time-out");
    $display("frames: %0d checked, %0d with errors", frames_checked, frames_failed);
    $display("FAIL rewrite unit testbench: %0d errors", errors);
    $finish;
  end

endmodule
