// Unit testbench of tx_top: ring entries in, frames decoded back from RGMII
`timescale 1ns/1ps
module tb_tx;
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
  logic [7:0]           group_map = 8'h00;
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

  // decision-time copies
  // Every port's copy must equal, in every cycle, the shared counter that the
  // ports used to read. That counter is rebuilt here from the time base's own
  // reset copy, load and hold signals.
  logic [TIME_W-1:0] shared_decide, shared_far;
  int decide_checks = 0, decide_loads = 0, decide_misses = 0;

  always @(posedge clk_tx or posedge dut.rst_time_local)
    if (dut.rst_time_local) begin
      shared_decide <= TIME_W'(dut.LEAD * 8);
      shared_far    <= TIME_W'(dut.LEAD * 8 + 24);
    end else if (dut.time_load) begin
      shared_decide <= {dut.time_set[TIME_W-1:3] + TICK_W'(dut.LEAD), 3'b000};
      shared_far    <= {dut.time_set[TIME_W-1:3] + TICK_W'(dut.LEAD + 3), 3'b000};
    end else if (dut.freeze == 0) begin
      shared_decide <= shared_decide + 64'd8;
      shared_far    <= shared_far + 64'd8;
    end

  always @(posedge clk_tx) begin
    decide_checks <= decide_checks + 1;
    if (dut.time_load) decide_loads <= decide_loads + 1;
  end

  // The reset copies power up asserted, so the counters take their reset
  // values at the first edge and are compared from the second.
  for (genvar p = 0; p < P; p++) begin : g_decide_check
    always @(posedge clk_tx)
      if (decide_checks != 0 && (dut.planner.g_plan[p].plan.decide_time != shared_decide
                                 || dut.planner.g_plan[p].plan.decide_far != shared_far)) begin
        decide_misses++;
        if (decide_misses <= 8)
          fail($sformatf("port %0d decision times %0d and %0d, shared %0d and %0d", p,
                         dut.planner.g_plan[p].plan.decide_time, dut.planner.g_plan[p].plan.decide_far, shared_decide, shared_far));
      end

    // The early counter is loaded with its lead, so it holds it from the load on.
    always @(posedge clk_tx)
      if (decide_checks != 0 && dut.planner.g_plan[p].plan.decide_early != shared_far + 64'd20800) begin
        decide_misses++;
        if (decide_misses <= 8)
          fail($sformatf("port %0d early decision time %0d, shared far %0d", p,
                         dut.planner.g_plan[p].plan.decide_early, shared_far));
      end
  end

  // stored image
  localparam int MEM_BYTES = 1 << 20;
  logic [7:0] image [MEM_BYTES];

  function automatic logic [31:0] crc32(input logic [7:0] data [$]);
    logic [31:0] c = '1;
    foreach (data[i])
      for (int b = 0; b < 8; b++) c = (c[0] ^ data[i][b]) ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
    return ~c;
  endfunction

  function automatic logic [15:0] ones_sum(input logic [7:0] data [$], input int from, input int count,
                                           input logic [31:0] start);
    logic [31:0] sum = start;
    for (int i = 0; i < count; i += 2) begin
      logic [7:0] high, low;
      high = data[from+i];
      low  = (i + 1 < count) ? data[from+i+1] : 8'h00;
      sum += {high, low};
    end
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  // IPv4 header checksum and UDP checksum written from scratch
  function automatic void fix_checksums(inout logic [7:0] f [$], input int ip, input bit zero_udp_stays);
    int ihl, udp, udp_len;
    logic [15:0] s;
    ihl = f[ip][3:0] * 4;
    f[ip+10] = 0; f[ip+11] = 0;
    s = ~ones_sum(f, ip, ihl, 0);
    f[ip+10] = s[15:8]; f[ip+11] = s[7:0];
    udp = ip + ihl;
    if (zero_udp_stays && f[udp+6] == 0 && f[udp+7] == 0) return;
    udp_len = {f[udp+4], f[udp+5]};
    f[udp+6] = 0; f[udp+7] = 0;
    s = ones_sum(f, ip + 12, 8, {16'd0, 8'd0, f[ip+9]} + 32'(udp_len));
    s = ~ones_sum(f, udp, udp_len, {16'd0, s});
    if (s == 0) s = 16'hFFFF;
    f[udp+6] = s[15:8]; f[udp+7] = s[7:0];
  endfunction

  // An Ethernet, IPv4 and UDP frame of the given length with the IPv4 header at ip;
  // byte i of the payload is a pattern.
  function automatic void make_udp(output logic [7:0] f [$], input int length, input int salt, input int ip = 14);
    int udp;
    f = {};
    for (int i = 0; i < length; i++) f.push_back(8'((i * 7 + salt) ^ (i >> 3)));
    udp = ip + 20;
    f[12] = 8'h08; f[13] = 8'h00;
    f[ip] = 8'h45; f[ip+1] = 0; f[ip+2] = 8'((length - ip) >> 8); f[ip+3] = 8'(length - ip);
    f[ip+4] = 0; f[ip+5] = 0; f[ip+6] = 8'h40; f[ip+7] = 0; f[ip+8] = 64; f[ip+9] = 17;
    f[udp] = 8'h30; f[udp+1] = 8'h39; f[udp+2] = 8'h30; f[udp+3] = 8'h3A;
    f[udp+4] = 8'((length - udp) >> 8); f[udp+5] = 8'(length - udp);
    for (int i = 0; i < 14; i++) f[udp+8+i] = 0;
  endfunction

  // expectations
  typedef struct {
    int          port;
    int          stream;
    longint      sched;
    longint      launch;
    int          length;
    logic [7:0]  flags;
    logic [31:0] seq;
    stamp_cfg_t  stamp;
    int          addr;
    bit          dropped;
    bit          short_gap;
    bit          check_time;
    logic [7:0]  stored [$];
  } frame_t;

  frame_t expected [P][$];
  frame_t reports_expected [$];

  // frames in the order the refill DMA reads them
  typedef struct {
    int addr;
    int stored_length;
    bit dropped;
  } refill_t;

  refill_t refill_frames [P][$];

  ring_entry_t pending [P][$];
  int next_addr = 'h1000;
  int ring_count [P] = '{0, 0, 0, 0};
  int last_index;

  task automatic add_frame(input int port, input int stream, input longint sched, input longint launch,
                           input logic [7:0] data [$], input logic [7:0] flags, input logic [31:0] seq,
                           input stamp_cfg_t stamp, input bit dropped, input bit short_gap,
                           input bit check_time = 1);
    frame_t f;
    ring_entry_t e;
    int stored_length;
    logic [7:0] with_fcs [$];
    logic [31:0] fcs;

    with_fcs = data;
    if (flags[FLAG_KEEP_FCS]) begin
      fcs = crc32(data);
      for (int i = 0; i < 4; i++) with_fcs.push_back(fcs[8*i +: 8]);
    end
    stored_length = with_fcs.size();
    foreach (with_fcs[i]) image[next_addr + i] = with_fcs[i];
    refill_frames[port].push_back('{addr: next_addr, stored_length: stored_length, dropped: dropped});

    f = '{port: port, stream: stream, sched: sched, launch: launch, length: data.size(), flags: flags,
          seq: seq, stamp: stamp, addr: next_addr, dropped: dropped, short_gap: short_gap,
          check_time: check_time, stored: with_fcs};
    if (!dropped) expected[port].push_back(f);
    reports_expected.push_back(f);

    e.sched_time = sched;
    e.stream     = STREAM_W'(stream);
    e.frame_addr = FRAME_ADDR_W'(next_addr / 8);
    e.length     = LEN_W'(data.size());
    e.flags      = flags;
    e.seq        = seq;
    e.stamp      = stamp;
    e.wire_length = flags[FLAG_KEEP_FCS] || data.size() >= 60 ? WIRE_W'(data.size()) : WIRE_W'(60);
    e.rewrite    = '0;
    pending[port].push_back(e);
    last_index = ring_count[port]++;

    // alternate between the two 8-byte phases of a unit
    next_addr = ((next_addr + stored_length + 7) / 8) * 8 + ((next_addr / 8) % 2 == 0 ? 8 : 16);
  endtask

  // expected bytes after the SFD, given the observed launch time
  function automatic void wire_bytes(input frame_t f, input longint launch, output logic [7:0] w [$]);
    logic [7:0] d [$];
    logic [31:0] fcs;
    int seq_at, time_at, ip_at;
    seq_at  = int'(f.stamp.seq_offset);
    time_at = int'(f.stamp.time_offset);
    ip_at   = int'(f.stamp.ip_offset);
    d = {};
    for (int i = 0; i < f.length; i++) d.push_back(f.stored[i]);
    if (f.flags[FLAG_STAMP_SEQ])
      for (int i = 0; i < 4; i++) d[seq_at + i] = f.seq[8*(3-i) +: 8];
    if (f.flags[FLAG_STAMP_TIME])
      for (int i = 0; i < 8; i++) d[time_at + i] = 8'(launch >> (8*(7-i)));
    if (f.stamp.csum_kind == CSUM_IPID_UDP) begin
      d[ip_at + 4] = f.seq[15:8];
      d[ip_at + 5] = f.seq[7:0];
    end
    if (f.stamp.csum_kind != CSUM_NONE) begin
      logic [7:0] ip_high, ip_low;
      ip_high = d[ip_at + 10];
      ip_low  = d[ip_at + 11];
      fix_checksums(d, ip_at, 1);
      if (f.stamp.csum_kind == CSUM_UDP) begin
        d[ip_at + 10] = ip_high;
        d[ip_at + 11] = ip_low;
      end
    end
    if (f.flags[FLAG_KEEP_FCS]) begin
      for (int i = 0; i < 4; i++) d.push_back(f.stored[f.length + i]);
    end else begin
      while (d.size() < 60) d.push_back(8'h00);
      fcs = crc32(d);
      for (int i = 0; i < 4; i++) d.push_back(fcs[8*i +: 8]);
    end
    w = d;
  endfunction

  // ring writes and watermarks, with a hold per port that keeps its last mark
  logic [TIME_W-1:0] mark_level [P] = '{default: 64'd0};
  bit                mark_hold [P] = '{default: 0};

  task automatic set_marks(input longint level);
    for (int p = 0; p < P; p++) mark_level[p] = level;
  endtask

  task automatic wait_written(input int port);
    while (pending[port].size() != 0) @(posedge clk_sched);
    repeat (4) @(posedge clk_sched);
  endtask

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
      wm_valid[p] <= !wm_valid[p] && !mark_hold[p];
      wm_value[p] <= mark_level[p];
    end
  end

  // memory responder: requests taken in tx, served in mem, retired in order
  typedef struct {
    logic [20:0] line;
    logic [1:0]  first;
    logic [1:0]  count;
    logic [9:0]  buf_unit;
  } line_t;

  line_t  lines [P][$];
  longint hold_from_addr [P];
  longint hold_until [P];

  for (genvar p = 0; p < P; p++) begin : g_mem
    // The line FIFO takes nothing while tx is in reset. A reset flop that
    // powers up set sees no edge, so the refill's outputs are random until
    // the first clock.
    assign line_req_ready[p] = !rst_tx;

    always @(posedge clk_tx) begin
      if (line_req_valid[p] && line_req_ready[p])
        lines[p].push_back('{line: line_req_line[p], first: line_req_first_unit[p],
                             count: line_req_unit_count[p], buf_unit: line_req_buf_unit[p]});
    end

    initial begin
      buf_wr_en[p] = 0;
      line_retired[p] = 0;
      hold_from_addr[p] = -1;
      hold_until[p] = 0;
      forever begin
        line_t l;
        int words;
        @(posedge clk_mem);
        buf_wr_en[p] <= 0;
        line_retired[p] <= 0;
        if (lines[p].size() == 0 || rst_mem) continue;
        l = lines[p][0];
        if (hold_from_addr[p] >= 0 && longint'(l.line) * 64 >= hold_from_addr[p]
            && longint'(tick) * 8 < hold_until[p]) continue;
        void'(lines[p].pop_front());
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

  // line request check
  line_t refill_lines [P][$];
  refill_t refill_frame [P];
  bit refill_started [P] = '{default: 0};
  int refill_request [P];
  int refill_next_buf [P];
  int frames_checked = 0;
  int requests_checked = 0;
  int frames_skipped [P] = '{default: 0};

  // Walk the units from the first byte to the last stored byte and open a new
  // request at the first unit and at every line boundary. The count field is
  // the number of units less one, as the memory unit reads it.
  function automatic void expected_lines(input refill_t frame, output line_t want [$]);
    int first_unit, last_unit;
    want = {};
    // no stored bytes at an even half reads nothing, at an odd half one unit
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

  function automatic string refill_name(input int p);
    return $sformatf("port %0d frame at %h of %0d stored bytes", p, refill_frame[p].addr,
                     refill_frame[p].stored_length);
  endfunction

  // A dropped entry that the refill reaches after its drop is skipped whole,
  // with no request at all.
  task automatic check_frame_done(input int p);
    if (refill_started[p] && refill_lines[p].size() != 0) begin
      if (refill_frame[p].dropped && refill_request[p] == 0)
        frames_skipped[p]++;
      else
        fail($sformatf("%s: %0d line requests missing from line %0d", refill_name(p), refill_lines[p].size(),
                       refill_lines[p][0].line));
    end
    refill_lines[p] = {};
  endtask

  // The refill's entry handshake marks where one frame's requests end, so an
  // extra or missing request is charged to its own frame and the frames
  // behind it are still checked.
  task automatic start_refill(input int p, input int addr);
    check_frame_done(p);
    if (refill_frames[p].size() == 0) begin
      fail($sformatf("port %0d: refill took an entry at %h that was never written", p, addr));
      refill_started[p] = 0;
      return;
    end
    refill_frame[p] = refill_frames[p].pop_front();
    refill_started[p] = 1;
    refill_request[p] = 0;
    if (refill_frame[p].addr != addr) fail($sformatf("%s: refill took the entry at %h", refill_name(p), addr));
    expected_lines(refill_frame[p], refill_lines[p]);
    if (refill_lines[p].size() == 0) frames_checked++;
  endtask

  task automatic check_request(input int p);
    line_t want;
    string where;

    if (refill_lines[p].size() == 0) begin
      fail($sformatf("%s: extra line request for line %0d first unit %0d unit count %0d",
                     refill_started[p] ? refill_name(p) : $sformatf("port %0d before any frame", p),
                     line_req_line[p], line_req_first_unit[p], line_req_unit_count[p]));
      return;
    end

    want = refill_lines[p].pop_front();
    where = $sformatf("%s, request %0d", refill_name(p), refill_request[p]);
    if (line_req_line[p] != want.line || line_req_first_unit[p] != want.first || line_req_unit_count[p] != want.count)
      fail($sformatf("%s: line %0d first unit %0d unit count %0d, expected line %0d first unit %0d unit count %0d",
                     where, line_req_line[p], line_req_first_unit[p], line_req_unit_count[p],
                     want.line, want.first, want.count));

    // the frame's units are contiguous in the buffer from its first request
    if (refill_request[p] != 0 && int'(line_req_buf_unit[p]) != refill_next_buf[p])
      fail($sformatf("%s: buffer unit %0d, expected %0d", where, line_req_buf_unit[p], refill_next_buf[p]));
    refill_next_buf[p] = (int'(line_req_buf_unit[p]) + int'(want.count) + 1) % 1024;

    requests_checked++;
    refill_request[p]++;
    if (refill_lines[p].size() == 0) frames_checked++;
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

  longint launched_at [logic [63:0]];

  task automatic finish_frame(input int p);
    frame_t f;
    logic [7:0] w [$];
    longint launch, stamp;
    string where;
    where = $sformatf("port %0d frame %0d", p, frames_seen[p]);
    frames_seen[p]++;
    if (expected[p].size() == 0) begin
      fail($sformatf("%s: unexpected frame of %0d bytes", where, frame_bytes[p].size()));
      return;
    end
    f = expected[p].pop_front();
    launch = (frame_start[p] - 1) * 8;
    for (int i = 0; i < 7; i++)
      if (frame_bytes[p][i] != 8'h55) fail($sformatf("%s: preamble byte %0d is %h", where, i, frame_bytes[p][i]));
    if (frame_bytes[p][7] != 8'hD5) fail($sformatf("%s: SFD is %h", where, frame_bytes[p][7]));
    if (f.check_time && launch != f.launch)
      fail($sformatf("%s: launched at %0d, expected %0d", where, launch, f.launch));
    if (!f.check_time && f.launch > 0 && (launch < f.launch || launch > f.launch + 1000))
      fail($sformatf("%s: launched at %0d, expected within 1000 ns after %0d", where, launch, f.launch));
    if (f.flags[FLAG_STAMP_TIME]) begin
      int at;
      stamp = 0;
      at = 8 + int'(f.stamp.time_offset);
      for (int i = 0; i < 8; i++) begin
        logic [7:0] b;
        b = frame_bytes[p][at + i];
        stamp = (stamp << 8) | longint'(b);
      end
      if (stamp != launch) fail($sformatf("%s: time stamp %0d, first preamble byte at %0d", where, stamp, launch));
    end
    wire_bytes(f, launch, w);
    if (frame_bytes[p].size() - 8 != w.size()) begin
      fail($sformatf("%s: %0d bytes after the SFD, expected %0d", where, frame_bytes[p].size() - 8, w.size()));
    end else begin
      for (int i = 0; i < w.size(); i++)
        if (frame_bytes[p][8+i] != w[i]) begin
          fail($sformatf("%s: byte %0d is %h, expected %h (next %h %h %h, expected %h %h %h)", where, i,
                         frame_bytes[p][8+i], w[i], frame_bytes[p][9+i], frame_bytes[p][10+i], frame_bytes[p][11+i],
                         w[i+1], w[i+2], w[i+3]));
          break;
        end
    end
    launched_at[{32'(p), f.seq}] = launch;
    $display("%0t port %0d stream %0d launched at %0d (s %0d), %0d bytes", $time, p, f.stream, launch, f.sched,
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

      // A reset copy such as rst_mac can power up high, so the simulator sees no
      // edge on it and the MAC resets only at the first clock edge. The output
      // cells hold a power-up value until then, so we skip the first two cycles.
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

  // launch reports
  logic [GROUP_EPOCH_W-1:0] report_epoch [P] = '{default: '0};
  logic [GROUP_EPOCH_W-1:0] old_epoch;

  // Each leave's report as its port makes it. A collected report with a run
  // stands for that many drops more, which are checked one by one from here.
  launch_report_t made [P][$];

  for (genvar p = 0; p < P; p++) begin : g_made
    always @(posedge clk_tx)
      if (dut.planner.g_plan[p].plan.leave_q) made[p].push_back(dut.planner.g_plan[p].plan.report_new);
  end

  function automatic bit same_report(launch_report_t a, launch_report_t b);
    return a.stream == b.stream && a.sched_time == b.sched_time && a.launch_time == b.launch_time
           && a.dropped == b.dropped && a.marker == b.marker && a.epoch == b.epoch;
  endfunction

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
          || (f.check_time && longint'(r.launch_time) != f.launch))
        fail($sformatf("report port %0d stream %0d s %0d launch %0d dropped %0d short %0d, expected stream %0d s %0d launch %0d dropped %0d short %0d",
                       r.port, r.stream, r.sched_time, r.launch_time, r.dropped, r.short_gap,
                       f.stream, f.sched, f.launch, f.dropped, f.short_gap));
    end
  endtask

  int runs_seen = 0, run_drops_seen = 0;

  always @(posedge clk_sched) begin
    if (rep_valid && rep_ready) begin
      launch_report_t first;
      int at;
      report_epoch[rep.port] <= rep.epoch;
      first     = rep;
      first.run = '0;
      at = -1;
      foreach (made[rep.port][i])
        if (at < 0 && same_report(made[rep.port][i], first)) at = i;
      if (at < 0) begin
        if (rep.run != '0) fail($sformatf("port %0d: run of %0d drops that the port never made", rep.port, rep.run + 1));
        check_report(first);
      end else begin
        repeat (at) void'(made[rep.port].pop_front());
        if (rep.run != '0) begin
          runs_seen++;
          run_drops_seen += int'(rep.run) + 1;
        end
        for (int i = 0; i <= int'(rep.run); i++) begin
          launch_report_t r;
          if (made[rep.port].size() == 0) begin
            fail($sformatf("port %0d: run of %0d drops longer than the leaves made", rep.port, rep.run + 1));
            break;
          end
          r = made[rep.port].pop_front();
          if (rep.run != '0 && (!r.dropped || r.marker || r.epoch != rep.epoch))
            fail($sformatf("port %0d: run of %0d drops covers stream %0d s %0d, dropped %0d marker %0d epoch %0d",
                           rep.port, rep.run + 1, r.stream, r.sched_time, r.dropped, r.marker, r.epoch));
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
    if (error) fail($sformatf("write to %h refused", addr));
  endtask

  task automatic check_counter(input int p, input int offset, input longint want, input string name);
    logic [31:0] low, high;
    bit error;
    reg_access(0, 20'h01000 + 20'(p * 'h100 + offset), 0, low, error);
    reg_access(0, 20'h01000 + 20'(p * 'h100 + offset + 4), 0, high, error);
    if ({high, low} != want) fail($sformatf("port %0d %s is %0d, expected %0d", p, name, {high, low}, want));
  endtask

  task automatic wait_until(input longint ns);
    while (longint'(tick) * 8 < ns) @(posedge clk_tx);
  endtask

  // A post carries the group epoch of its port's last report, as the slip loop's do.
  task automatic send_post(input int port, input int index, input longint bound);
    @(posedge clk_sched);
    post[port] <= '{ring_index: RING_PTR_W'(index), posted_time: bound, epoch: report_epoch[port]};
    post_valid[port] <= 1;
    @(posedge clk_sched);
    while (!post_ready[port]) @(posedge clk_sched);
    post_valid[port] <= 0;
  endtask

  function automatic longint launch_of(input int port, input logic [31:0] seq);
    if (!launched_at.exists({32'(port), seq})) return -1;
    return launched_at[{32'(port), seq}];
  endfunction

  task automatic expect_launch(input string name, input int port, input logic [31:0] seq, input longint want);
    if (launch_of(port, seq) != want)
      fail($sformatf("%s: port %0d seq %h launched at %0d, expected %0d", name, port, seq,
                     launch_of(port, seq), want));
  endtask

  task automatic expect_together(input string name, input int port_a, input logic [31:0] seq_a,
                                 input int port_b, input logic [31:0] seq_b);
    if (launch_of(port_a, seq_a) < 0 || launch_of(port_a, seq_a) != launch_of(port_b, seq_b))
      fail($sformatf("%s: port %0d left at %0d and port %0d at %0d, expected the same cycle", name,
                     port_a, launch_of(port_a, seq_a), port_b, launch_of(port_b, seq_b)));
  endtask

  // pause requests and the time each one takes effect
  longint pause_effect [P][$];

  task automatic send_pause(input int port, input logic [15:0] quanta);
    @(posedge clk_rx_common);
    pause_quanta[port] <= quanta;
    pause_valid[port] <= 1;
    @(posedge clk_rx_common);
    pause_valid[port] <= 0;
  endtask

  for (genvar p = 0; p < P; p++) begin : g_pause
    always @(posedge clk_tx)
      if (pause_applied[p])
        pause_effect[p].push_back((longint'(tick) + dut.LEAD) * 8 > dut.planner.g_plan[p].plan.last_end
                                  ? (longint'(tick) + dut.LEAD) * 8 : longint'(dut.planner.g_plan[p].plan.last_end));
  end

  int report_lags [4] = '{24, 32, 40, 48};


  // chains of frames held by the minimum gap, one per port
  longint chain_launch [P] = '{default: 0};
  longint chain_bytes [P] = '{default: 0};
  longint chain_frames [P] = '{default: 0};
  logic [31:0] chain_seq [P] = '{default: 32'h7900_0000};
  longint bytes_before [P], frames_before [P];

  int long_lengths [6] = '{1518, 1519, 1618, 1619, 2024, 2047};
  int short_lengths [6] = '{0, 0, 1, 59, 60, 0};
  bit short_keep [6] = '{0, 0, 0, 0, 0, 1};

  task automatic read_counter(input int p, input int offset, output longint value);
    logic [31:0] low, high;
    bit error;
    reg_access(0, 20'h01000 + 20'(p * 'h100 + offset), 0, low, error);
    reg_access(0, 20'h01000 + 20'(p * 'h100 + offset + 4), 0, high, error);
    value = longint'({high, low});
  endtask

  // The first frame of a chain leaves at 740000 and every later one at the
  // end of the one before plus the minimum gap, its own s being earlier.
  task automatic chain_frame(input int port, input int stream, input logic [7:0] data [$],
                             input logic [7:0] flags, input stamp_cfg_t stamp, input bit dropped);
    longint sched, launch, byte_ns, sent;
    bit first;
    first   = chain_launch[port] == 0;
    byte_ns = gigabit_tb[port] ? 8 : 80;
    sent    = flags[2] ? data.size() + 4 : (data.size() < 60 ? 60 : data.size()) + 4;
    launch  = first ? 740000 : chain_launch[port];
    sched   = first ? 740000 : launch - 1000;
    add_frame(port, stream, sched, launch, data, first ? flags | 8'h08 : flags, chain_seq[port], stamp, dropped, !first);
    chain_seq[port]++;
    chain_launch[port] = launch + (8 + sent + 12) * byte_ns;
    chain_bytes[port] += sent;
    chain_frames[port]++;
  endtask

  // scenarios
  stamp_cfg_t udp_ipid = '{seq_offset: 11'd42, time_offset: 11'd46, ip_offset: 11'd14, csum_kind: CSUM_IPID_UDP};
  stamp_cfg_t udp_odd  = '{seq_offset: 11'd43, time_offset: 11'd47, ip_offset: 11'd14, csum_kind: CSUM_UDP};
  stamp_cfg_t plain    = '{seq_offset: 11'd42, time_offset: 11'd46, ip_offset: 11'd14, csum_kind: CSUM_NONE};
  stamp_cfg_t stamp_at_zero = '{seq_offset: 11'd0, time_offset: 11'd4, ip_offset: 11'd14, csum_kind: CSUM_NONE};

  localparam logic [7:0] FIRST = 8'h08, SEQ = 8'h01, TIME = 8'h02, KEEP = 8'h04, LAST = 8'h10, FINAL = 8'h20;

  initial begin
    logic [7:0] f [$];
    logic [31:0] rdata;
    bit error;

    for (int p = 0; p < P; p++) begin
      link_up[p] = 1;
      rx_gigabit[p] = 1;
      rx_clock_present[p] = 1;
      pause_valid[p] = 0;
      pause_quanta[p] = 0;
      gigabit_tb[p] = 1;
    end
    foreach (image[i]) image[i] = 8'(i * 13);

    // near-simultaneous group: 20001..20004 all leave at 20008
    make_udp(f, 128, 1);  fix_checksums(f, 14, 0);
    add_frame(0, 1, 20001, 20008, f, FIRST | SEQ | TIME, 32'h01020304, udp_ipid, 0, 0);
    make_udp(f, 200, 2);  fix_checksums(f, 14, 0);
    add_frame(1, 2, 20002, 20008, f, FIRST | SEQ | TIME, 32'hA0B0C0D0, udp_odd, 0, 0);
    make_udp(f, 50, 3);
    add_frame(2, 3, 20003, 20008, f, FIRST, 32'd0, plain, 0, 0);
    make_udp(f, 96, 4);   fix_checksums(f, 14, 0);
    add_frame(3, 4, 20004, 20008, f, FIRST | SEQ | TIME | KEEP, 32'd77, udp_ipid, 0, 0);

    // equal s, port 0 held by its gap: both leave when port 0 may
    make_udp(f, 1000, 5); fix_checksums(f, 14, 0);
    add_frame(0, 1, 30000, 30000, f, SEQ | TIME, 32'h01020305, udp_ipid, 0, 0);
    make_udp(f, 64, 6);   fix_checksums(f, 14, 0);
    add_frame(0, 1, 31000, 38192, f, SEQ, 32'h01020306, udp_ipid, 0, 1);
    make_udp(f, 64, 7);   fix_checksums(f, 14, 0);
    add_frame(1, 2, 31000, 38192, f, TIME | LAST | FINAL, 32'h0, udp_odd, 0, 0);

    // pause on port 2 during a frame, then a frame held by the gap
    make_udp(f, 1000, 8); fix_checksums(f, 14, 0);
    add_frame(2, 3, 60000, 60000, f, TIME, 32'd1, udp_ipid, 0, 0);
    make_udp(f, 64, 9);   fix_checksums(f, 14, 0);
    add_frame(2, 3, 61000, 70144, f, TIME, 32'd2, udp_ipid, 0, 0);
    make_udp(f, 64, 10);  fix_checksums(f, 14, 0);
    add_frame(2, 3, 70200, 70848, f, TIME, 32'd3, udp_ipid, 0, 1);

    // a posted time later than the rule holds the frame until then
    make_udp(f, 64, 15);  fix_checksums(f, 14, 0);
    add_frame(2, 3, 110000, 110400, f, TIME, 32'd4, udp_ipid, 0, 0);

    // IPv4 header at an odd offset, so every stamp is byte-swapped in the UDP sum
    make_udp(f, 90, 16, 15);  fix_checksums(f, 15, 0);
    add_frame(0, 1, 100000, 100000, f, SEQ | TIME, 32'h89ABCDEF,
              '{seq_offset: 11'd44, time_offset: 11'd49, ip_offset: 11'd15, csum_kind: CSUM_IPID_UDP}, 0, 0);

    // Ports 1 and 3 have nothing queued, so their watermarks hold this frame of
    // the group until they rise past it.
    make_udp(f, 64, 17);  fix_checksums(f, 14, 0);
    add_frame(2, 3, 116000, 117000, f, TIME, 32'd5, udp_ipid, 0, 0, 0);

    // Link down on port 3: dropped while down and until the stream's next first
    // of set. A non-first entry of a seen stream leaves 20,800 ns ahead of its
    // s, or 3 cycles after the port's drop or 4 after its launch before it if
    // that is later, and any other entry 8 ns ahead while the port stays down
    // past its s.
    make_udp(f, 64, 11);
    add_frame(3, 4, 80000, 79992, f, FIRST, 32'd10, plain, 1, 0);
    add_frame(3, 4, 81000, 80016, f, 0, 32'd11, plain, 1, 0);
    add_frame(3, 5, 84000, 83992, f, FIRST, 32'd0, plain, 1, 0);
    add_frame(3, 4, 90000, 90000, f, FIRST, 32'd12, plain, 0, 0);
    add_frame(3, 4, 91000, 91000, f, 0, 32'd13, plain, 0, 0);
    add_frame(3, 5, 92000, 91032, f, 0, 32'd1, plain, 1, 0);

    // 100 Mb/s on port 1: grid points are multiples of 40 ns
    make_udp(f, 64, 12);  fix_checksums(f, 14, 0);
    add_frame(1, 2, 100003, 100040, f, FIRST | SEQ | TIME, 32'h5, udp_odd, 0, 0);
    make_udp(f, 70, 13);  fix_checksums(f, 14, 0);
    add_frame(1, 2, 100050, 100040 + (8 + 68 + 12) * 80, f, SEQ | TIME | LAST | FINAL, 32'h6, udp_ipid, 0, 1);

    // late data on port 0
    make_udp(f, 300, 14); fix_checksums(f, 14, 0);
    hold_from_addr[0] = next_addr - 64;
    hold_until[0] = 121000;
    add_frame(0, 1, 120000, 0, f, SEQ | TIME, 32'h01020307, udp_ipid, 0, 0, 0);

    set_marks(115000);

    #100;
    rst_tx = 0; rst_time = 0; rst_sched = 0; rst_mem = 0; rst_rx_common = 0;

    wait_until(10000);
    for (int p = 0; p < P; p++) begin
      reg_access(0, 20'h01000 + 20'(p * 'h100), 0, rdata, error);
      if (rdata != 32'h1) fail($sformatf("PORT_CFG %0d resets to %h", p, rdata));
      reg_write(20'h01000 + 20'(p * 'h100), 32'h101);
    end

    wait_until(40000);
    group_map = 8'b11_10_01_00;
    wait_until(50000);
    rx_gigabit[1] = 0;
    reg_write(20'h01100, 32'h00000100);
    gigabit_tb[1] = 0;

    // pause of 4 quanta while port 2 sends its 1000-byte frame
    wait_until(62000);
    @(posedge clk_rx_common);
    pause_quanta[2] <= 16'd4;
    pause_valid[2] <= 1;
    @(posedge clk_rx_common);
    pause_valid[2] <= 0;

    @(posedge clk_sched);
    post[2] <= '{ring_index: 9'd4, posted_time: 64'd110400, epoch: report_epoch[2]};
    post_valid[2] <= 1;
    @(posedge clk_sched);
    while (!post_ready[2]) @(posedge clk_sched);
    post_valid[2] <= 0;

    wait_until(79000);
    link_up[3] = 0;
    wait_until(81500);
    link_up[3] = 1;

    wait_until(114000);
    group_map = 8'b00_00_00_00;
    wait_until(117000);
    set_marks(200000);
    wait_until(119000);
    group_map = 8'b11_10_01_00;

    wait_until(125000);

    for (int p = 0; p < P; p++)
      if (expected[p].size() != 0) fail($sformatf("port %0d: %0d frames not seen", p, expected[p].size()));
    if (reports_expected.size() != 0) fail($sformatf("%0d reports missing", reports_expected.size()));

    check_counter(0, 'h08, 5, "FRAMES_SENT");
    check_counter(0, 'h18, 1, "SHORT_GAPS");
    check_counter(0, 'h30, 1, "LATE_DATA");
    check_counter(1, 'h08, 4, "FRAMES_SENT");
    check_counter(2, 'h28, 1, "PAUSES");
    check_counter(2, 'h18, 1, "SHORT_GAPS");
    check_counter(3, 'h08, 3, "FRAMES_SENT");
    check_counter(3, 'h20, 4, "DROPPED");
    check_counter(3, 'h10, 100 + 68 + 68, "BYTES_SENT");

    // Back to gigabit on port 1 for the group cases below.
    rx_gigabit[1] = 1;
    reg_write(20'h01100, 32'h00000101);
    gigabit_tb[1] = 1;

    // group_stale_mark_candidate: port 0 keeps a stale mark of 200000 while
    // its last frame is the only one visible. Both (301000, 0) frames must
    // leave together.
    group_map = 8'b11_10_00_00;
    mark_hold[0] = 1;
    make_udp(f, 64, 20);
    add_frame(0, 1, 300000, 300000, f, 0, 32'h7000_0001, plain, 0, 0);
    add_frame(0, 1, 301000, 301000, f, 0, 32'h7000_0002, plain, 0, 0);
    add_frame(1, 2, 301000, 301000, f, FIRST, 32'h7000_0003, plain, 0, 0);
    add_frame(1, 2, 301000, 301704, f, 0, 32'h7000_0004, plain, 0, 1);
    wait_written(1);
    mark_level[1] = 340000;
    mark_level[2] = 340000;
    mark_level[3] = 340000;
    wait_until(301300);
    mark_level[0] = 340000;
    mark_hold[0] = 0;
    wait_until(303000);
    expect_together("group_stale_mark_candidate", 0, 32'h7000_0002, 1, 32'h7000_0003);

    // Report path without room: port 3 drops enough entries to fill the path
    // to the scheduler, and port 0's reports of its first seven frames then
    // fill its own queue. Port 0 waits for room with an end marker at its
    // head, which is passed over, and a frame at 351000 behind it. Port 1's
    // frame at 350200 has the smaller key and leaves at its s, while its frame
    // at 351000, with port 0's key, waits until both leave together.
    rep_ready = 0;
    link_up[3] = 0;
    make_udp(f, 64, 21);
    for (int i = 0; i < 30; i++)
      add_frame(3, 4, 344000 + 40 * i, 0, f, 0, 32'h7100_0000 + i, plain, 1, 0, 0);
    for (int i = 0; i < 4; i++)
      add_frame(0, 1, 345200 + 800 * i, 345200 + 800 * i, f, 0, 32'h7100_0105 + i, plain, 0, 0);
    add_frame(0, 1, 348400, 348400, f, 0, 32'h7100_0103, plain, 0, 0);
    add_frame(0, 1, 349200, 349200, f, 0, 32'h7100_0104, plain, 0, 0);
    add_frame(0, 1, 350000, 350000, f, 0, 32'h7100_0100, plain, 0, 0);
    add_frame(0, 9, 350100, 0, f, FINAL, 32'h7100_0109, plain, 1, 0, 0);
    add_frame(0, 1, 351000, 353000, f, 0, 32'h7100_0101, plain, 0, 0, 0);
    add_frame(1, 2, 350200, 350200, f, 0, 32'h7100_0102, plain, 0, 0);
    add_frame(1, 2, 351000, 353000, f, 0, 32'h7100_010A, plain, 0, 0, 0);
    for (int p = 0; p < P; p++) wait_written(p);
    set_marks(370000);
    wait_until(353000);
    if (launch_of(0, 32'h7100_0101) >= 0 || launch_of(1, 32'h7100_010A) >= 0)
      fail($sformatf("report room: port 0 left at %0d and port 1 at %0d while port 0 had no room",
                     launch_of(0, 32'h7100_0101), launch_of(1, 32'h7100_010A)));
    rep_ready = 1;
    wait_until(356000);
    expect_together("report room, equal keys", 0, 32'h7100_0101, 1, 32'h7100_010A);
    wait_until(360000);
    link_up[3] = 1;

    // Posts are ignored while a peer of the group is down. Port 2's post of
    // 380400 is later than the rule gives.
    group_map = 8'b10_10_00_00;
    wait_until(372000);
    link_up[3] = 0;
    make_udp(f, 64, 22);
    add_frame(2, 3, 380000, 380000, f, 0, 32'h7200_0001, plain, 0, 0);
    send_post(2, last_index, 380400);
    wait_until(384000);
    link_up[3] = 1;

    // Port 3 comes back dropping its streams, which would also make port 2
    // ignore posts, so it leaves port 2's group for the cases below.
    group_map = 8'b11_10_00_00;

    // Posts are ignored for the two entries after a dropped one, and the
    // third takes its post again. Its post is sent after the report of the
    // second, because the end of port 2's dropping state steps its epoch.
    wait_until(388000);
    link_up[2] = 0;
    add_frame(2, 3, 390000, 0, f, 0, 32'h7200_0002, plain, 1, 0, 0);
    add_frame(2, 3, 400000, 400000, f, FIRST, 32'h7200_0003, plain, 0, 0);
    add_frame(2, 3, 410000, 410000, f, 0, 32'h7200_0004, plain, 0, 0);
    add_frame(2, 3, 420000, 420400, f, 0, 32'h7200_0005, plain, 0, 0);
    wait_written(2);
    set_marks(430000);
    wait_until(392000);
    link_up[2] = 1;
    wait_until(397000);
    send_post(2, last_index - 2, 400400);
    send_post(2, last_index - 1, 410400);
    wait_until(412000);
    send_post(2, last_index, 420400);

    // A candidate's visible second entry blocks, not its watermark. Port 1's
    // B0 is held by its gap until 438192, and its B1 (431008) must keep
    // port 0's 438000 frame back until B1 leaves at 438896.
    wait_until(425000);
    group_map = 8'b11_10_00_00;
    make_udp(f, 1000, 23);
    add_frame(1, 2, 430000, 430000, f, 0, 32'h7300_0001, plain, 0, 0);
    make_udp(f, 64, 24);
    add_frame(1, 2, 431000, 438192, f, 0, 32'h7300_0002, plain, 0, 1);
    add_frame(1, 2, 431008, 438896, f, 0, 32'h7300_0003, plain, 0, 1);
    add_frame(0, 1, 438000, 438896, f, 0, 32'h7300_0004, plain, 0, 0);
    wait_written(0);
    wait_written(1);
    set_marks(450000);

    // Port 1 launches H1 while stream 7, seen before the link drop, is still
    // dropping. The entry behind H1 is stream 7's and will be dropped, so it is
    // passed over once the arbiter's keys show it as port 1's head, 5 cycles
    // after H1's launch. Port 0's frame leaves then, at 470040, and does not
    // wait for the drop at the end of H1's gap.
    add_frame(1, 7, 442000, 442000, f, FIRST, 32'h7400_0000, plain, 0, 0);
    wait_written(1);
    wait_until(445000);
    group_map = 8'b11_00_00_00;
    wait_until(450000);
    link_up[1] = 0;
    make_udp(f, 64, 25);
    add_frame(1, 2, 470000, 470000, f, FIRST, 32'h7400_0001, plain, 0, 0);
    add_frame(1, 7, 470000, 0, f, 0, 32'h7400_0002, plain, 1, 0, 0);
    add_frame(1, 2, 471000, 471000, f, 0, 32'h7400_0003, plain, 0, 0);
    add_frame(0, 1, 470008, 470040, f, 0, 32'h7400_0004, plain, 0, 0);
    for (int p = 0; p < P; p++) wait_written(p);
    set_marks(500000);
    wait_until(458000);
    link_up[1] = 1;

    wait_until(480000);
    expect_launch("posts with a peer down", 2, 32'h7200_0001, 380000);
    expect_launch("first post after a drop", 2, 32'h7200_0003, 400000);
    expect_launch("second post after a drop", 2, 32'h7200_0004, 410000);
    expect_launch("third post after a drop", 2, 32'h7200_0005, 420400);
    expect_together("second entry blocks", 0, 32'h7300_0004, 1, 32'h7300_0003);
    expect_launch("shifting peer", 0, 32'h7400_0004, 470040);
    for (int p = 0; p < P; p++)
      if (expected[p].size() != 0) fail($sformatf("port %0d: %0d frames not seen", p, expected[p].size()));
    if (reports_expected.size() != 0) fail($sformatf("%0d reports missing", reports_expected.size()));

    // A peer's report waits a few cycles for the turn that collects it. Port 1
    // must still leave at its own time, 3 to 6 cycles after port 0.
    group_map = 8'b11_10_00_00;
    make_udp(f, 64, 26);
    foreach (report_lags[i]) begin
      add_frame(0, 1, 500000 + 2000 * i, 500000 + 2000 * i, f, 0, 32'h7500_0000 + i, plain, 0, 0);
      add_frame(1, 2, 500000 + 2000 * i + report_lags[i], 500000 + 2000 * i + report_lags[i], f, 0,
                32'h7500_0100 + i, plain, 0, 0);
    end
    wait_written(0);
    wait_written(1);
    set_marks(700000);

    // A zero-quanta pause ends the running pause, and port 2's frame leaves in
    // the cycle the second pause takes effect.
    add_frame(2, 3, 530000, 0, f, LAST | FINAL, 32'h7600_0001, plain, 0, 0, 0);
    wait_until(525000);
    send_pause(2, 16'd100);
    wait_until(540000);
    send_pause(2, 16'd0);

    // Port 1 keeps dropping stream 7 after its link returns. Stream 2's
    // first-of-set entry is sent after a pause, and it holds port 0's frame
    // although port 1 is still dropping, so both leave in the same cycle.
    wait_until(546000);
    add_frame(1, 2, 550000, 550000, f, 0, 32'h7700_0001, plain, 0, 0);
    add_frame(1, 7, 554000, 0, f, 0, 32'h7700_0002, plain, 1, 0, 0);
    add_frame(1, 2, 580000, 0, f, FIRST, 32'h7700_0003, plain, 0, 0, 0);
    add_frame(1, 7, 590000, 0, f, 0, 32'h7700_0004, plain, 1, 0, 0);
    add_frame(1, 7, 600000, 600000, f, FIRST, 32'h7700_0005, plain, 0, 0);
    add_frame(1, 2, 610000, 0, f, 0, 32'h7700_0006, plain, 0, 0, 0);
    add_frame(0, 1, 582000, 0, f, 0, 32'h7700_0101, plain, 0, 0, 0);
    add_frame(0, 1, 612000, 0, f, 0, 32'h7700_0102, plain, 0, 0, 0);
    wait_until(552000);
    link_up[1] = 0;
    wait_until(556000);
    link_up[1] = 1;
    wait_until(575000);
    send_pause(1, 16'd40);
    wait_until(585000);
    reg_access(0, 20'h01104, 0, rdata, error);
    if (rdata[3:2] != 2'b11) fail($sformatf("port 1 status %b while paused and dropping", rdata[3:0]));
    wait_until(603000);
    reg_access(0, 20'h01104, 0, rdata, error);
    if (rdata[3]) fail("port 1 still dropping after its last stream rejoined");
    wait_until(606000);
    send_pause(1, 16'd20);

    wait_until(625000);
    foreach (report_lags[i])
      expect_launch($sformatf("report waiting, lag %0d", report_lags[i]), 1, 32'h7500_0100 + i,
                    500000 + 2000 * i + report_lags[i]);
    if (pause_effect[2].size() != 3) begin
      fail($sformatf("port 2 applied %0d pauses, expected 3", pause_effect[2].size()));
    end else begin
      expect_launch("zero-quanta pause", 2, 32'h7600_0001, pause_effect[2][2]);
    end
    expect_together("peer dropping", 0, 32'h7700_0101, 1, 32'h7700_0003);
    expect_together("peer rejoined", 0, 32'h7700_0102, 1, 32'h7700_0006);
    for (int p = 0; p < P; p++)
      if (expected[p].size() != 0) fail($sformatf("port %0d: %0d frames not seen", p, expected[p].size()));
    if (reports_expected.size() != 0) fail($sformatf("%0d reports missing", reports_expected.size()));
    // Final departures on port 2. Stream 9 ends a pass just before the link
    // drops and stays under way, so the port is dropping until its next pass.
    // Stream 10 had its final departure and is not waited for.
    make_udp(f, 64, 27);
    add_frame(2, 9, 630000, 630000, f, FIRST | LAST, 32'h7800_0001, plain, 0, 0);
    add_frame(2, 10, 631000, 631000, f, FIRST | LAST | FINAL, 32'h7800_0002, plain, 0, 0);
    add_frame(2, 9, 660000, 660000, f, FIRST | LAST | FINAL, 32'h7800_0003, plain, 0, 0);
    wait_written(2);
    set_marks(10_000_000);
    wait_until(633000);
    link_up[2] = 0;
    wait_until(634000);
    link_up[2] = 1;
    wait_until(650000);
    reg_access(0, 20'h01204, 0, rdata, error);
    if (!rdata[3]) fail("port 2 not dropping after its link returned between two passes");
    wait_until(665000);
    reg_access(0, 20'h01204, 0, rdata, error);
    if (rdata[3]) fail("port 2 still dropping after its stream rejoined");

    // Stream 11 is cut by a link drop. Its last-of-set entry does not end the
    // dropping state, and its final entry, dropped 20,800 ns ahead of its s at
    // 709,200, does.
    add_frame(2, 11, 680000, 680000, f, FIRST, 32'h7800_0004, plain, 0, 0);
    add_frame(2, 11, 700000, 0, f, LAST, 32'h7800_0005, plain, 1, 0, 0);
    add_frame(2, 11, 730000, 709200, f, LAST | FINAL, 32'h7800_0006, plain, 1, 0);
    wait_written(2);
    wait_until(683000);
    link_up[2] = 0;
    wait_until(684000);
    link_up[2] = 1;
    wait_until(705000);
    reg_access(0, 20'h01204, 0, rdata, error);
    if (!rdata[3]) fail("port 2 stopped dropping at a last-of-set entry that was not final");
    wait_until(715000);
    reg_access(0, 20'h01204, 0, rdata, error);
    if (rdata[3]) fail("port 2 still dropping after a dropped final entry");

    // A post made before port 2's link drop reaches the planner after port 2
    // has rejoined and port 0 has reported a frame in the new epoch. It carries
    // the epoch from before the drop and must not hold port 0's frame at
    // 726000, which no peer holds by the rule.
    group_map = 8'b11_00_00_00;
    old_epoch = report_epoch[0];
    add_frame(0, 1, 725000, 725000, f, 0, 32'h7900_0001, plain, 0, 0);
    add_frame(0, 1, 726000, 726000, f, 0, 32'h7900_0002, plain, 0, 0);
    wait_written(0);
    wait_until(716000);
    link_up[2] = 0;
    wait_until(717000);
    link_up[2] = 1;
    wait_until(725200);
    @(posedge clk_sched);
    post[0] <= '{ring_index: RING_PTR_W'(last_index), posted_time: 64'd728000, epoch: old_epoch};
    post_valid[0] <= 1;
    @(posedge clk_sched);
    while (!post_ready[0]) @(posedge clk_sched);
    post_valid[0] <= 0;
    wait_until(727000);
    if (report_epoch[0] == old_epoch) fail("port 0 reported no new epoch after port 2's drop and rejoin");
    expect_launch("post from before a peer's drop and rejoin", 0, 32'h7900_0002, 726000);
    group_map = 8'b11_10_00_00;

    // Frame lengths. Each chain of frames is held by its minimum gap, so every
    // launch follows from the wire time of the frame before. Port 0 runs at
    // 1000 Mb/s and port 3 at 100 Mb/s.
    rx_gigabit[3] = 0;
    reg_write(20'h01300, 32'h00000100);
    gigabit_tb[3] = 0;
    read_counter(0, 'h10, bytes_before[0]);
    read_counter(3, 'h10, bytes_before[3]);
    read_counter(0, 'h08, frames_before[0]);
    read_counter(3, 'h08, frames_before[3]);
    wait_until(730000);

    foreach (long_lengths[i]) begin
      make_udp(f, long_lengths[i], 40 + i); fix_checksums(f, 14, 0);
      chain_frame(0, 14, f, SEQ | TIME, udp_ipid, 0);
      make_udp(f, long_lengths[i], 50 + i); fix_checksums(f, 14, 0);
      chain_frame(3, 13, f, SEQ | TIME, udp_ipid, 0);
    end

    // Kept FCS of the longest frame, 129 units from offset 8. A sequence stamp
    // at offset 0 must not reach the FCS bytes past index 2,047.
    next_addr = ((next_addr + 15) / 16) * 16 + 8;
    make_udp(f, 2047, 60); fix_checksums(f, 14, 0);
    chain_frame(0, 14, f, KEEP | SEQ | TIME, stamp_at_zero, 0);

    // Short frames, padded unless the FCS is kept. A frame of no bytes is
    // placed at both halves of a unit.
    foreach (short_lengths[i]) begin
      f = {};
      for (int b = 0; b < short_lengths[i]; b++) f.push_back(8'(b * 29 + i));
      if (short_lengths[i] == 0) next_addr = ((next_addr + 63) / 64) * 64 + 16 + 8 * (i % 2);
      chain_frame(0, 14, f, short_keep[i] ? KEEP : 8'h00, plain, 0);
    end
    f = {};
    chain_frame(3, 13, f, LAST | FINAL, plain, 0);
    chain_frame(0, 14, f, LAST | FINAL, plain, 0);

    wait_until(chain_launch[3] + 20000);
    for (int p = 0; p < P; p++)
      if (expected[p].size() != 0) fail($sformatf("port %0d: %0d frames not seen", p, expected[p].size()));
    if (reports_expected.size() != 0) fail($sformatf("%0d reports missing", reports_expected.size()));
    foreach (chain_bytes[p])
      if (p == 0 || p == 3) begin
        check_counter(p, 'h10, bytes_before[p] + chain_bytes[p], "BYTES_SENT");
        check_counter(p, 'h08, frames_before[p] + chain_frames[p], "FRAMES_SENT");
        check_counter(p, 'h30, p == 0 ? 1 : 0, "LATE_DATA");
      end

    // A sched reset while a frame is leaving on ports 0 (1000 Mb/s) and 3
    // (100 Mb/s). Each frame completes with its own bytes and FCS, and the
    // frame queued behind it, fetched before the flush, never leaves.
    begin
      longint start;
      start = ((chain_launch[3] + 40000) / 1000) * 1000;
      make_udp(f, 1500, 70); fix_checksums(f, 14, 0);
      add_frame(0, 14, start, start, f, FIRST | SEQ | TIME, 32'h7A00_0001, udp_ipid, 0, 0);
      make_udp(f, 1000, 71); fix_checksums(f, 14, 0);
      add_frame(3, 13, start, start, f, FIRST | SEQ | TIME, 32'h7A00_0002, udp_ipid, 0, 0);
      make_udp(f, 64, 72);
      for (int p = 0; p < P; p += 3) begin
        add_frame(p, p == 0 ? 14 : 13, start + 20000, 0, f, 0, 32'h7A00_0010 + p, plain, 0, 0, 0);
        void'(expected[p].pop_back());
        void'(reports_expected.pop_back());
      end
      wait_written(0);
      wait_written(3);

      wait_until(start + 6000);
      if (!in_frame[0] || !in_frame[3]) fail("sched reset: ports 0 and 3 not sending when the flush starts");
      flush = 1;
      rst_sched = 1;
      repeat (400) @(posedge clk_tx);
      rst_sched = 0;
      flush = 0;

      wait_until(start + 120000);
      for (int p = 0; p < P; p++)
        if (expected[p].size() != 0) fail($sformatf("sched reset: port %0d: %0d frames not seen", p, expected[p].size()));
      if (reports_expected.size() != 0) fail($sformatf("sched reset: %0d reports missing", reports_expected.size()));
    end

    // Leave spacing. A drop holds the port's next leave for 3 tx cycles, on
    // its grid, and a launch for its minimum gap. The arbiter sees the entry
    // behind a dropped head 3 cycles after the drop, and passes it over from
    // then if it will be dropped as well. An entry that is certain to be
    // dropped leaves 20,800 ns ahead of its s, or as soon as the port has a slot,
    // and an entry of a port that stays down past its s 8 ns ahead of it.
    begin
      longint t0;
      t0 = ((longint'(tick) * 8 + 10000) / 1000) * 1000;
      group_map = 8'b11_10_00_00;
      make_udp(f, 64, 80);

      // Port 2 and port 3 (100 Mb/s) drop three and two entries with one s
      // while down, from 8 ns ahead of it, port 2 also one held by the gap of
      // a frame just sent, which is dropped as the port reads down.
      for (int i = 0; i < 3; i++)
        add_frame(2, 40, t0 + 12000, t0 + 11992 + 24 * i, f, i == 0 ? FIRST : 8'h00, 32'h7B00_0000 + i, plain, 1, 0);
      for (int i = 0; i < 2; i++)
        add_frame(3, 41, t0 + 12000, t0 + 12000 + 40 * i, f, i == 0 ? FIRST : 8'h00, 32'h7B00_0010 + i, plain, 1, 0);
      add_frame(2, 46, t0 + 30000, t0 + 30000, f, FIRST, 32'h7B00_0020, plain, 0, 0);
      add_frame(2, 46, t0 + 30000, t0 + 30328, f, 0, 32'h7B00_0021, plain, 1, 0);

      // Port 1 marks streams 42 and 44 at its link drop. Its six entries of
      // stream 42 at t0 + 20000 follow a frame sent at t0 + 19992, so they
      // leave from 4 cycles after it, 24 ns apart, and port 0's frame at
      // t0 + 20008 leaves once the last of them is passed over, 3 cycles
      // after the drop before it. Five entries of stream 44 at t0 + 24000 leave
      // from 4 cycles after stream 42's frame at t0 + 22000, 24 ns apart, so
      // stream 45's first entry behind them is sent at that s and port 0's
      // frame at t0 + 24008 at its own.
      add_frame(1, 42, t0 + 1000, t0 + 1000, f, FIRST, 32'h7B00_0100, plain, 0, 0);
      add_frame(1, 44, t0 + 1800, t0 + 1800, f, FIRST, 32'h7B00_0101, plain, 0, 0);
      add_frame(1, 47, t0 + 19990, t0 + 19992, f, FIRST | LAST | FINAL, 32'h7B00_0107, plain, 0, 0);
      for (int i = 0; i < 6; i++)
        add_frame(1, 42, t0 + 20000, t0 + 20024 + 24 * i, f, 0, 32'h7B00_0110 + i, plain, 1, 0);
      add_frame(1, 42, t0 + 22000, t0 + 22000, f, FIRST, 32'h7B00_0104, plain, 0, 0);
      for (int i = 0; i < 5; i++)
        add_frame(1, 44, t0 + 24000, t0 + 22032 + 24 * i, f, 0, 32'h7B00_0120 + i, plain, 1, 0);
      add_frame(1, 45, t0 + 24000, t0 + 24000, f, FIRST, 32'h7B00_0106, plain, 0, 0);
      add_frame(0, 43, t0 + 20008, t0 + 20144, f, FIRST, 32'h7B00_0200, plain, 0, 0);
      add_frame(0, 43, t0 + 24008, t0 + 24008, f, 0, 32'h7B00_0201, plain, 0, 0);
      for (int p = 0; p < P; p++) wait_written(p);

      wait_until(t0 + 2500);
      link_up[1] = 0;
      link_up[2] = 0;
      link_up[3] = 0;
      wait_until(t0 + 4000);
      link_up[1] = 1;
      wait_until(t0 + 13000);
      link_up[2] = 1;
      link_up[3] = 1;
      wait_until(t0 + 30200);
      link_up[2] = 0;
      wait_until(t0 + 32000);
      link_up[2] = 1;

      wait_until(t0 + 45000);
      expect_launch("pass over after a drop", 0, 32'h7B00_0200, t0 + 20144);
      expect_launch("launch behind drops", 1, 32'h7B00_0106, t0 + 24000);
      expect_launch("peer behind drops", 0, 32'h7B00_0201, t0 + 24008);
      for (int p = 0; p < P; p++)
        if (expected[p].size() != 0) fail($sformatf("leave spacing: port %0d: %0d frames not seen", p, expected[p].size()));
      if (reports_expected.size() != 0) fail($sformatf("leave spacing: %0d reports missing", reports_expected.size()));
    end

    // Entries that wait through a link drop. Port 1 is paused while its link
    // drops and returns at T. Its entries with s before T are dropped without
    // waiting for the pause's end: the first of set of stream 50 as the link
    // drop takes effect, an entry at T - 1 16 ns before T, and a second one
    // at T - 1, a first of set of stream 52, which waited, 8 ns after T. The
    // entry at T is sent at the pause's end, and port 0's frame behind it
    // waits for it, while its frame at P + 1000 left with port 1 down.
    // Streams 50 and 52 are dropping after the return, so their next entries
    // are dropped as well and their next first of set is sent.
    begin
      longint t1, pause_end, link_return, returned_at;
      int pauses_before;
      t1 = ((longint'(tick) * 8 + 10000) / 1000) * 1000;
      make_udp(f, 64, 81);
      wait_until(t1 - 1000);
      pauses_before = pause_effect[1].size();
      send_pause(1, 16'd40);
      while (pause_effect[1].size() == pauses_before) @(posedge clk_tx);
      pause_end = pause_effect[1][pauses_before] + 40 * 512;
      add_frame(1, 50, t1, 0, f, FIRST, 32'h7C00_0000, plain, 1, 0, 0);
      add_frame(0, 51, t1 + 1000, t1 + 1000, f, FIRST, 32'h7C00_0100, plain, 0, 0);
      wait_written(0);
      wait_written(1);

      // The port is up again 1,026 cycles after it first reads down, once its
      // sweep has ended.
      wait_until(t1 + 200);
      link_up[1] = 0;
      @(negedge clk_tx);
      while (dut.planner.g_plan[1].plan.up) @(negedge clk_tx);
      link_return = longint'(dut.planner.g_plan[1].plan.decide_time) + 1025 * 8;
      foreach (reports_expected[i])
        if (reports_expected[i].seq == 32'h7C00_0000) begin
          reports_expected[i].launch     = link_return - 1025 * 8;
          reports_expected[i].check_time = 1;
        end
      add_frame(1, 54, link_return - 1, link_return - 16, f, FIRST, 32'h7C00_0001, plain, 1, 0);
      add_frame(1, 52, link_return - 1, link_return + 8, f, FIRST, 32'h7C00_0005, plain, 1, 0);
      add_frame(1, 53, link_return, pause_end, f, FIRST, 32'h7C00_0002, plain, 0, 0);
      add_frame(1, 52, pause_end + 1000, pause_end + 32, f, 0, 32'h7C00_0006, plain, 1, 0);
      add_frame(1, 50, pause_end + 2000, pause_end + 56, f, 0, 32'h7C00_0003, plain, 1, 0);
      add_frame(1, 52, pause_end + 3000, pause_end + 3000, f, FIRST, 32'h7C00_0007, plain, 0, 0);
      add_frame(1, 50, pause_end + 4000, pause_end + 4000, f, FIRST, 32'h7C00_0004, plain, 0, 0);
      add_frame(0, 51, link_return + 500, pause_end, f, 0, 32'h7C00_0101, plain, 0, 0);
      wait_until(t1 + 2000);
      link_up[1] = 1;
      while (!dut.planner.g_plan[1].plan.up) @(negedge clk_tx);
      returned_at = longint'(dut.planner.g_plan[1].plan.decide_time);
      if (returned_at != link_return)
        fail($sformatf("waited entries: port 1 up from %0d, expected %0d", returned_at, link_return));

      wait_until(pause_end + 5000);
      expect_launch("peer of a waited port", 0, 32'h7C00_0100, t1 + 1000);
      expect_together("peer of the first entry after a link-up", 0, 32'h7C00_0101, 1, 32'h7C00_0002);
      for (int p = 0; p < P; p++)
        if (expected[p].size() != 0) fail($sformatf("waited entries: port %0d: %0d frames not seen", p, expected[p].size()));
      if (reports_expected.size() != 0) fail($sformatf("waited entries: %0d reports missing", reports_expected.size()));
    end

    // End markers take no rank. Port 0's long frame holds its gap until
    // t4 + 7304, and its frame at t4 behind a marker with the same s keeps
    // rank 0, so port 1's frame at t4 waits for it.
    begin
      longint t4;
      t4 = ((longint'(tick) * 8 + 20000) / 1000) * 1000;
      make_udp(f, 1514, 82);
      add_frame(0, 55, t4 - 5000, t4 - 5000, f, FIRST, 32'h7C00_0200, plain, 0, 0);
      make_udp(f, 64, 83);
      add_frame(0, 56, t4, 0, f, FINAL, 32'h7C00_0201, plain, 1, 0, 0);
      add_frame(0, 57, t4, t4 + 7304, f, FIRST, 32'h7C00_0202, plain, 0, 1);
      add_frame(1, 58, t4, t4 + 7304, f, FIRST, 32'h7C00_0300, plain, 0, 0);
      wait_written(0);
      wait_written(1);
      wait_until(t4 + 10000);
      expect_together("frame behind a marker of its s", 0, 32'h7C00_0202, 1, 32'h7C00_0300);
      for (int p = 0; p < P; p++)
        if (expected[p].size() != 0) fail($sformatf("marker rank: port %0d: %0d frames not seen", p, expected[p].size()));
      if (reports_expected.size() != 0) fail($sformatf("marker rank: %0d reports missing", reports_expected.size()));
    end

    // A marker that is passed over with nothing behind it bounds its peers at
    // its own key. Port 0's second port marker waits at the head while the
    // seen set is cleared behind the first, and port 0's watermark is at its
    // s, so port 1's frame with that s waits for port 0's frame B, written
    // only after the marker has left.
    begin
      longint t5;
      t5 = ((longint'(tick) * 8 + 6000) / 1000) * 1000;
      mark_level[0] = t5;
      repeat (20) @(posedge clk_sched);
      add_frame(0, 58, t5 - 4000, 0, f, FINAL | FIRST, 32'h7C00_0400, plain, 1, 0, 0);
      add_frame(0, 59, t5, 0, f, FINAL | FIRST, 32'h7C00_0401, plain, 1, 0, 0);
      add_frame(1, 58, t5, 0, f, 0, 32'h7C00_0301, plain, 0, 0, 0);
      wait_written(0);
      wait_written(1);
      wait_until(t5 + 5000);
      if (launch_of(1, 32'h7C00_0301) >= 0)
        fail($sformatf("marker bound: port 1 left at %0d past port 0's waiting marker", launch_of(1, 32'h7C00_0301)));
      wait_until(t5 + 9000);
      add_frame(0, 60, t5, 0, f, FIRST, 32'h7C00_0402, plain, 0, 0, 0);
      wait_written(0);
      wait_until(t5 + 12000);
      expect_together("frame after a waiting marker", 0, 32'h7C00_0402, 1, 32'h7C00_0301);
      for (int p = 0; p < P; p++)
        if (expected[p].size() != 0) fail($sformatf("marker bound: port %0d: %0d frames not seen", p, expected[p].size()));
      if (reports_expected.size() != 0) fail($sformatf("marker bound: %0d reports missing", reports_expected.size()));
      mark_level[0] = 10_000_000;
    end

    // A port marker carries its number in the stream field. One whose number
    // has been applied, as when it is written again after a tx reset, leaves
    // the set as it is, so stream 60's next entry is sent. A new port marker
    // empties the set, and stream 60's entry behind it is dropped 3 cycles after
    // the marker, as it is not first of set and its stream is no longer in the set.
    begin
      longint t6;
      t6 = ((longint'(tick) * 8 + 6000) / 1000) * 1000;
      add_frame(0, 59, t6 - 3000, 0, f, FINAL | FIRST, 32'h7C00_0410, plain, 1, 0, 0);
      add_frame(0, 60, t6, t6, f, 0, 32'h7C00_0411, plain, 0, 0);
      add_frame(0, 60, t6 + 1000, 0, f, FINAL | FIRST, 32'h7C00_0412, plain, 1, 0, 0);
      add_frame(0, 60, t6 + 4000, t6 + 56, f, 0, 32'h7C00_0413, plain, 1, 0);
      wait_written(0);
      wait_until(t6 + 6000);
      for (int p = 0; p < P; p++)
        if (expected[p].size() != 0) fail($sformatf("stale port marker: port %0d: %0d frames not seen", p, expected[p].size()));
      if (reports_expected.size() != 0) fail($sformatf("stale port marker: %0d reports missing", reports_expected.size()));
    end

    // PHY speed against PORT_CFG
    rx_gigabit[0] = 0;
    repeat (20) @(posedge clk_tx);
    reg_access(0, 20'h01004, 0, rdata, error);
    if (rdata[4] != 1'b1 || rdata[0] != 1'b1)
      fail($sformatf("port 0 status %b with the PHY at the other speed", rdata[4:0]));
    if (dut.planner.g_plan[0].plan.up) fail("port 0 up with the PHY at the other speed");
    link_up[0] = 0;
    repeat (20) @(posedge clk_tx);
    reg_access(0, 20'h01004, 0, rdata, error);
    if (rdata[4] != 1'b0) fail($sformatf("port 0 status %b with the link down", rdata[4:0]));
    link_up[0] = 1;
    rx_gigabit[0] = 1;
    repeat (1100) @(posedge clk_tx);
    reg_access(0, 20'h01004, 0, rdata, error);
    if (rdata[4] != 1'b0 || !dut.planner.g_plan[0].plan.up)
      fail($sformatf("port 0 status %b after the speeds agree again", rdata[4:0]));

    // A time load empties the post slots. A sched reset first ends every
    // port's dropping state, in which posts are ignored. Port 0, alone in its
    // group, then sends a frame and takes a post far in the future for the
    // ring index after it, as a post that arrived after its entry had left
    // would wait in its slot.
    begin
      longint t2;
      int index;
      flush = 1;
      rst_sched = 1;
      repeat (400) @(posedge clk_tx);
      rst_sched = 0;
      flush = 0;
      t2 = ((longint'(tick) * 8 + 20000) / 1000) * 1000;
      group_map = 8'b11_10_01_00;
      make_udp(f, 64, 81);
      add_frame(0, 52, t2, t2, f, FIRST, 32'h7D00_0000, plain, 0, 0);
      wait_written(0);
      wait_until(t2 - 500);
      index = int'(dut.planner.g_plan[0].plan.head_index);
      wait_until(t2 + 3000);
      expect_launch("frame before a time load", 0, 32'h7D00_0000, t2);
      send_post(0, index + 1, 64'h0FFF_FFFF_FFFF_0000);
    end

    // A stream stopped while it is dropping leaves that state at its end
    // marker. After the sched reset above has emptied every seen set, stream
    // 61, alone on port 3, sends its first entry, the link drops and returns,
    // and its marker is written only after the return, so the marker is the
    // stream's last departure and the port rejoins with it.
    begin
      longint t6;
      t6 = ((longint'(tick) * 8 + 20000) / 1000) * 1000;
      make_udp(f, 64, 84);
      add_frame(3, 61, t6, t6, f, FIRST, 32'h7C00_0500, plain, 0, 0);
      wait_written(3);
      wait_until(t6 + 1000);
      if (dut.planner.g_plan[3].plan.seen_count != 11'd1)
        fail($sformatf("marker after a return: port 3 has %0d streams under way, expected stream 61 alone",
                       dut.planner.g_plan[3].plan.seen_count));
      link_up[3] = 0;
      wait_until(t6 + 2000);
      link_up[3] = 1;
      wait_until(t6 + 14000);
      reg_access(0, 20'h01304, 0, rdata, error);
      if (!rdata[3]) fail("port 3 not dropping after its link returned with stream 61 under way");
      add_frame(3, 61, t6 + 16000, 0, f, FINAL, 32'h7C00_0501, plain, 1, 0, 0);
      wait_written(3);
      wait_until(t6 + 18000);
      reg_access(0, 20'h01304, 0, rdata, error);
      if (rdata[3]) fail("port 3 still dropping after the end marker of its only dropping stream");
      expect_launch("first entry before a stop", 3, 32'h7C00_0500, t6);
      if (expected[3].size() != 0) fail($sformatf("marker after a return: %0d frames not seen", expected[3].size()));
      if (reports_expected.size() != 0) fail($sformatf("marker after a return: %0d reports missing", reports_expected.size()));
    end

    // An entry that reaches the planner only after its port's link has come
    // back is dropped when its s lies before the return, as its peers passed
    // it while the port was down. Ports 2 and 3 form a group, and port 2's
    // watermark stays at t7 meanwhile. Port 3's frame at t7 + 1000 leaves
    // while port 2 is down, and port 2's first of set at t7, written after the
    // return, is dropped and leaves its new stream dropping until the next
    // first of set.
    begin
      longint t7;
      t7 = ((longint'(tick) * 8 + 20000) / 1000) * 1000;
      group_map = 8'b10_10_01_00;
      mark_level[2] = t7;
      make_udp(f, 64, 85);
      add_frame(3, 62, t7 + 1000, t7 + 1000, f, FIRST | LAST | FINAL, 32'h7C00_0600, plain, 0, 0);
      wait_written(3);
      wait_until(t7 - 1000);
      link_up[2] = 0;
      wait_until(t7);
      link_up[2] = 1;
      @(negedge clk_tx);
      while (!dut.planner.g_plan[2].plan.up) @(negedge clk_tx);
      add_frame(2, 63, t7, 0, f, FIRST, 32'h7C00_0700, plain, 1, 0, 0);
      add_frame(2, 63, t7 + 12000, t7 + 12000, f, FIRST | LAST | FINAL, 32'h7C00_0701, plain, 0, 0);
      wait_written(2);
      mark_level[2] = 10_000_000;
      wait_until(t7 + 15000);
      expect_launch("peer of a port that was down", 3, 32'h7C00_0600, t7 + 1000);
      expect_launch("first of set after a waited one", 2, 32'h7C00_0701, t7 + 12000);
      reg_access(0, 20'h01204, 0, rdata, error);
      if (rdata[3]) fail("port 2 still dropping after its waited stream rejoined");
      for (int p = 2; p < P; p++)
        if (expected[p].size() != 0) fail($sformatf("late waited entry: port %0d: %0d frames not seen", p, expected[p].size()));
      if (reports_expected.size() != 0) fail($sformatf("late waited entry: %0d reports missing", reports_expected.size()));
      group_map = 8'b11_10_01_00;
    end

    // time base load is refused while a stream is enabled
    any_enabled = 1;
    repeat (4) @(posedge clk_tx);
    reg_access(1, 20'h01000, 32'h100, rdata, error);
    if (!error) fail("speed change accepted while a stream is enabled");
    reg_write(20'h00008, 32'h0FED_CBA8);
    reg_write(20'h0000C, 32'd0);
    reg_access(1, 20'h00010, 1, rdata, error);
    if (!error) fail("time load accepted while a stream is enabled");
    any_enabled = 0;
    repeat (4) @(posedge clk_tx);
    reg_access(1, 20'h00010, 1, rdata, error);
    if (error) fail("time load refused");
    @(posedge clk_tx);
    #1;
    if (time_valid) fail("time valid during a load");
    repeat (100) @(posedge clk_tx);
    if (!time_valid) fail("time not valid after a load");
    reg_access(0, 20'h00000, 0, rdata, error);
    if (rdata < 32'h0FED_CBA8 || rdata > 32'h0FED_CBA8 + 2000) fail($sformatf("time after load is %0d", rdata));
    @(posedge clk_tx);
    #1;
    if (dut.phase != 3'(tick % 5) || dut.port_phase[2] != 3'(tick % 5))
      fail($sformatf("grid phase %0d after a load, tick %0d", dut.phase, tick));

    // The entry written after the load takes that index and leaves at its s.
    begin
      longint t3;
      t3 = ((longint'(tick) * 8 + 20000) / 1000) * 1000;
      add_frame(0, 52, t3, t3, f, 0, 32'h7D00_0001, plain, 0, 0);
      wait_written(0);
      wait_until(t3 + 3000);
      expect_launch("post from before a time load", 0, 32'h7D00_0001, t3);
    end

    // A frame right behind a dropped entry leaves at its s. Stream 64 on port 0
    // is dropping after a link drop, and its entries at t8 + 20000 and
    // t8 + 30000 are certain drops, the first one left as the drop takes
    // effect and the second 4 cycles after the frame ahead of it. Stream 65's frame 8 ns behind
    // the first is sent at its s, and so is stream 66's frame with the s of
    // the second, in the same cycle as port 2's frame of that s in its group.
    begin
      longint t8;
      t8 = ((longint'(tick) * 8 + 20000) / 1000) * 1000;
      group_map = 8'b11_00_01_00;
      mark_level[2] = t8 + 50000;
      make_udp(f, 64, 86);
      add_frame(0, 64, t8, t8, f, FIRST, 32'h7E00_0000, plain, 0, 0);
      add_frame(0, 64, t8 + 20000, t8 + 2152, f, 0, 32'h7E00_0001, plain, 1, 0);
      add_frame(0, 65, t8 + 20008, t8 + 20008, f, FIRST | LAST | FINAL, 32'h7E00_0100, plain, 0, 0);
      add_frame(0, 64, t8 + 30000, t8 + 20040, f, 0, 32'h7E00_0002, plain, 1, 0);
      add_frame(0, 66, t8 + 30000, t8 + 30000, f, FIRST | LAST | FINAL, 32'h7E00_0200, plain, 0, 0);
      add_frame(0, 64, t8 + 40000, t8 + 40000, f, FIRST | LAST | FINAL, 32'h7E00_0003, plain, 0, 0);
      add_frame(2, 67, t8 + 30000, t8 + 30000, f, FIRST | LAST | FINAL, 32'h7E00_0300, plain, 0, 0);
      wait_written(0);
      wait_written(2);
      wait_until(t8 + 2000);
      link_up[0] = 0;
      wait_until(t8 + 3000);
      link_up[0] = 1;
      wait_until(t8 + 42000);
      expect_launch("frame 8 ns behind a drop", 0, 32'h7E00_0100, t8 + 20008);
      expect_launch("frame with the s of a drop", 0, 32'h7E00_0200, t8 + 30000);
      expect_together("peer of a frame with the s of a drop", 0, 32'h7E00_0200, 2, 32'h7E00_0300);
      for (int p = 0; p < P; p += 2)
        if (expected[p].size() != 0) fail($sformatf("frame behind a drop: port %0d: %0d frames not seen", p, expected[p].size()));
      if (reports_expected.size() != 0) fail($sformatf("frame behind a drop: %0d reports missing", reports_expected.size()));
      group_map = 8'b11_10_01_00;
    end

    // A frame behind a long run of certain drops with its own s leaves at that
    // s. Stream 68 on port 0 is dropping after a link drop, and its 100
    // entries at t9 + 40000 leave from 20,800 ns ahead of that s, 24 ns apart,
    // while the report path takes them in runs. Stream 69's frame with the
    // same s is sent at it.
    begin
      longint t9;
      int runs_before;
      t9 = ((longint'(tick) * 8 + 20000) / 1000) * 1000;
      runs_before = runs_seen;
      make_udp(f, 64, 87);
      add_frame(0, 68, t9, t9, f, FIRST, 32'h7F00_0000, plain, 0, 0);
      for (int i = 0; i < 100; i++)
        add_frame(0, 68, t9 + 40000, t9 + 19200 + 24 * i, f, 0, 32'h7F00_0001 + i, plain, 1, 0);
      add_frame(0, 69, t9 + 40000, t9 + 40000, f, FIRST | LAST | FINAL, 32'h7F00_0100, plain, 0, 0);
      add_frame(0, 68, t9 + 50000, t9 + 50000, f, FIRST | LAST | FINAL, 32'h7F00_0200, plain, 0, 0);
      wait_written(0);
      wait_until(t9 + 2000);
      link_up[0] = 0;
      wait_until(t9 + 3000);
      link_up[0] = 1;
      wait_until(t9 + 52000);
      expect_launch("frame behind 100 certain drops", 0, 32'h7F00_0100, t9 + 40000);
      if (runs_seen == runs_before) fail("run of drops: no report counted a run");
      if (expected[0].size() != 0) fail($sformatf("run of drops: %0d frames not seen", expected[0].size()));
      if (reports_expected.size() != 0) fail($sformatf("run of drops: %0d reports missing", reports_expected.size()));
      $display("drop runs: %0d reports stood for %0d drops", runs_seen, run_drops_seen);
    end

    // Dropped entries need no data. Stream 80 on port 0 is dropping after a
    // link drop and has fourteen entries of 1,514 bytes at t9 + 40000, more
    // than the buffer holds, which leave from 20,800 ns ahead of their s, 24 ns
    // apart, whatever their data. The refill skips those it has not reached
    // when they are dropped, so stream 81's frame with the same s leaves at its
    // s and LATE_DATA does not count. Stream 82's entry at t9 + 70000 becomes a
    // certain drop at the link drop at t9 + 52000 and leaves then, although its
    // lines are held in memory until after its s, and stream 83's frame behind
    // it still gets its own data.
    begin
      longint t9, late_before, late_after;
      int skipped_before;
      t9 = ((longint'(tick) * 8 + 20000) / 1000) * 1000;
      read_counter(0, 'h30, late_before);
      skipped_before = frames_skipped[0];
      make_udp(f, 64, 90);
      add_frame(0, 80, t9, t9, f, FIRST, 32'h7F00_0000, plain, 0, 0);
      make_udp(f, 1514, 91);
      for (int i = 0; i < 14; i++)
        add_frame(0, 80, t9 + 40000, t9 + 19200 + 24 * i, f, i == 13 ? LAST | FINAL : 8'h00,
                  32'h7F00_0001 + i, plain, 1, 0);
      make_udp(f, 60, 92);
      add_frame(0, 81, t9 + 40000, t9 + 40000, f, FIRST | LAST | FINAL, 32'h7F00_0100, plain, 0, 0);
      wait_written(0);
      wait_until(t9 + 2000);
      link_up[0] = 0;
      wait_until(t9 + 3000);
      link_up[0] = 1;
      wait_until(t9 + 42000);
      expect_launch("frame behind fourteen long drops", 0, 32'h7F00_0100, t9 + 40000);
      if (frames_skipped[0] - skipped_before < 4)
        fail($sformatf("long drops: %0d dropped entries skipped by the refill, expected at least 4",
                       frames_skipped[0] - skipped_before));
      read_counter(0, 'h30, late_after);
      if (late_after != late_before)
        fail($sformatf("long drops: LATE_DATA counted %0d", late_after - late_before));

      make_udp(f, 64, 93);
      add_frame(0, 82, t9 + 50000, t9 + 50000, f, FIRST, 32'h7F00_0200, plain, 0, 0);
      next_addr = ((next_addr + 63) / 64) * 64 + 8;
      hold_from_addr[0] = next_addr - 8;
      hold_until[0] = t9 + 71000;
      make_udp(f, 300, 94);
      add_frame(0, 82, t9 + 70000, t9 + 52000, f, LAST | FINAL, 32'h7F00_0201, plain, 1, 0, 0);
      make_udp(f, 300, 95);
      add_frame(0, 83, t9 + 80000, t9 + 80000, f, FIRST | LAST | FINAL, 32'h7F00_0300, plain, 0, 0);
      wait_written(0);
      wait_until(t9 + 52000);
      link_up[0] = 0;
      wait_until(t9 + 53000);
      link_up[0] = 1;
      wait_until(t9 + 85000);
      hold_from_addr[0] = -1;
      expect_launch("frame behind a drop whose data was held", 0, 32'h7F00_0300, t9 + 80000);
      if (expected[0].size() != 0) fail($sformatf("long drops: %0d frames not seen", expected[0].size()));
      if (reports_expected.size() != 0) fail($sformatf("long drops: %0d reports missing", reports_expected.size()));
    end

    // A sched reset in the middle of such a run. Stream 84 drops its entries
    // of 1,514 bytes from t10 + 19200 when the flush clears the ring, the
    // refill and the buffer. The frames written after it, of 1,514 and 60
    // bytes, leave with their own bytes, the second held by the gap of the
    // first, so the retired count, the decisions and the buffer pointers all
    // start again in step.
    begin
      longint t10;
      t10 = ((longint'(tick) * 8 + 20000) / 1000) * 1000;
      make_udp(f, 64, 96);
      add_frame(0, 84, t10, t10, f, FIRST, 32'h7F00_0400, plain, 0, 0);
      make_udp(f, 1514, 97);
      for (int i = 0; i < 14; i++)
        add_frame(0, 84, t10 + 40000, t10 + 19200 + 24 * i, f, i == 13 ? LAST | FINAL : 8'h00,
                  32'h7F00_0401 + i, plain, 1, 0);
      wait_written(0);
      wait_until(t10 + 2000);
      link_up[0] = 0;
      wait_until(t10 + 3000);
      link_up[0] = 1;

      wait_until(t10 + 19300);
      flush = 1;
      rst_sched = 1;
      repeat (400) @(posedge clk_tx);
      rst_sched = 0;
      flush = 0;
      wait_until(t10 + 40000);
      refill_frames[0] = {};
      for (int i = reports_expected.size() - 1; i >= 0; i--)
        if (reports_expected[i].port == 0 && reports_expected[i].stream == 84) reports_expected.delete(i);

      make_udp(f, 1514, 98); fix_checksums(f, 14, 0);
      add_frame(0, 85, t10 + 50000, t10 + 50000, f, FIRST | LAST | FINAL | SEQ | TIME, 32'h7F00_0500, udp_ipid, 0, 0);
      make_udp(f, 60, 99);
      add_frame(0, 86, t10 + 50000, t10 + 50000 + (8 + 1514 + 4 + 12) * 8, f, FIRST | LAST | FINAL,
                32'h7F00_0600, plain, 0, 1);
      wait_written(0);
      wait_until(t10 + 64000);
      expect_launch("long frame after a flush in a run of drops", 0, 32'h7F00_0500, t10 + 50000);
      if (expected[0].size() != 0) fail($sformatf("flush in a run: %0d frames not seen", expected[0].size()));
      if (reports_expected.size() != 0) fail($sformatf("flush in a run: %0d reports missing", reports_expected.size()));
    end

    // refill of every frame finished
    for (int p = 0; p < P; p++) begin
      check_frame_done(p);
      if (refill_frames[p].size() != 0)
        fail($sformatf("port %0d: %0d frames never taken by the refill", p, refill_frames[p].size()));
    end
    if (frames_checked == 0) fail("no frame's line requests were checked");
    $display("line requests: %0d frames, %0d requests checked, %0d dropped frames skipped", frames_checked,
             requests_checked, frames_skipped[0] + frames_skipped[1] + frames_skipped[2] + frames_skipped[3]);

    // A tx soft reset leaves the time base running.
    begin
      longint tick_before;
      tick_before = longint'(tick);
      rst_tx = 1;
      repeat (50) @(posedge clk_tx);
      #1;
      if (!time_valid || longint'(tick) < tick_before + 50)
        fail($sformatf("time base at %0d, valid %0d, during a tx reset from %0d", tick, time_valid, tick_before));
      rst_tx = 0;
    end

    // Two tx resets in a row clear port 0's ring while the final entry of
    // stream 70 waits in it. Streams 70, 71 and 72 stay in the seen set and
    // all count as dropping after the resets. The scheduler's marker for the
    // lost end, written ahead of the new entries, takes stream 70 out. Stream
    // 71 rejoins at its first of set while stream 72 still drops, and the port
    // rejoins at 72's dropped final entry. A later link drop marks stream 71
    // alone, and its next first of set ends the dropping state.
    begin
      longint t8;
      int lost_addr;
      t8 = ((longint'(tick) * 8 + 20000) / 1000) * 1000;
      repeat (20) @(posedge clk_tx);
      reg_write(20'h01000, 32'h101);
      make_udp(f, 64, 86);
      // stream 52 of the time-load case is still under way on port 0, and its marker ends it
      add_frame(0, 52, t8 - 1000, 0, f, FINAL, 32'h7E00_0011, plain, 1, 0, 0);
      add_frame(0, 70, t8, t8, f, FIRST, 32'h7E00_0000, plain, 0, 0);
      add_frame(0, 72, t8 + 1000, t8 + 1000, f, FIRST, 32'h7E00_0001, plain, 0, 0);
      add_frame(0, 71, t8 + 2000, t8 + 2000, f, FIRST | LAST, 32'h7E00_0002, plain, 0, 0);
      lost_addr = next_addr;
      add_frame(0, 70, t8 + 5000, 0, f, LAST | FINAL, 32'h7E00_0003, plain, 0, 0, 0);
      void'(expected[0].pop_back());
      void'(reports_expected.pop_back());
      wait_written(0);

      wait_until(t8 + 3000);
      rst_tx = 1;
      repeat (250) @(posedge clk_tx);
      rst_tx = 0;
      repeat (300) @(posedge clk_tx);
      rst_tx = 1;
      repeat (50) @(posedge clk_tx);
      rst_tx = 0;
      foreach (refill_frames[0][i])
        if (refill_frames[0][i].addr == lost_addr) refill_frames[0].delete(i);
      repeat (20) @(posedge clk_tx);
      if (dut.planner.g_plan[0].plan.seen_count != 11'd3 || dut.planner.g_plan[0].plan.marked_count != 11'd3)
        fail($sformatf("lost final: port 0 counts %0d seen and %0d marked after the tx resets, expected 3 and 3",
                       dut.planner.g_plan[0].plan.seen_count, dut.planner.g_plan[0].plan.marked_count));
      reg_write(20'h01000, 32'h101);

      add_frame(0, 70, t8 + 5000, 0, f, FINAL, 32'h7E00_0010, plain, 1, 0, 0);
      add_frame(0, 71, t8 + 22000, t8 + 22000, f, FIRST | LAST, 32'h7E00_0004, plain, 0, 0);
      add_frame(0, 72, t8 + 46000, t8 + 46000 - 20800, f, 0, 32'h7E00_0005, plain, 1, 0);
      add_frame(0, 72, t8 + 50000, t8 + 50000 - 20800, f, LAST | FINAL, 32'h7E00_0006, plain, 1, 0);
      add_frame(0, 71, t8 + 62000, t8 + 61992, f, FIRST | LAST, 32'h7E00_0007, plain, 1, 0);
      add_frame(0, 71, t8 + 82000, t8 + 82000, f, FIRST | LAST, 32'h7E00_0008, plain, 0, 0);
      add_frame(0, 71, t8 + 102000, t8 + 102000, f, FIRST | LAST | FINAL, 32'h7E00_0009, plain, 0, 0);
      wait_written(0);

      wait_until(t8 + 21000);
      reg_access(0, 20'h01004, 0, rdata, error);
      if (!rdata[3]) fail("lost final: port 0 not dropping after the tx resets with streams 71 and 72 under way");
      if (dut.planner.g_plan[0].plan.seen_count != 11'd2)
        fail($sformatf("lost final: port 0 counts %0d streams under way, expected streams 71 and 72",
                       dut.planner.g_plan[0].plan.seen_count));
      wait_until(t8 + 25000);
      reg_access(0, 20'h01004, 0, rdata, error);
      if (!rdata[3]) fail("lost final: port 0 not dropping after stream 71 rejoined while stream 72 drops");
      wait_until(t8 + 28000);
      reg_access(0, 20'h01004, 0, rdata, error);
      if (!rdata[3]) fail("lost final: port 0 not dropping after the drop of stream 72");
      wait_until(t8 + 32000);
      reg_access(0, 20'h01004, 0, rdata, error);
      if (rdata[3]) fail("lost final: port 0 still dropping after the final entry of stream 72");

      wait_until(t8 + 55000);
      link_up[0] = 0;
      wait_until(t8 + 58000);
      link_up[0] = 1;
      wait_until(t8 + 70000);
      reg_access(0, 20'h01004, 0, rdata, error);
      if (!rdata[3]) fail("lost final: port 0 not dropping after its link returned with stream 71 under way");
      wait_until(t8 + 85000);
      reg_access(0, 20'h01004, 0, rdata, error);
      if (rdata[3]) fail("lost final: port 0 still dropping after stream 71 rejoined at its link return");

      wait_until(t8 + 105000);
      if (dut.planner.g_plan[0].plan.seen_count != 0 || dut.planner.g_plan[0].plan.marked_count != 0)
        fail($sformatf("lost final: port 0 counts %0d seen and %0d marked at the end",
                       dut.planner.g_plan[0].plan.seen_count, dut.planner.g_plan[0].plan.marked_count));
      expect_launch("first of set after a tx reset", 0, 32'h7E00_0004, t8 + 22000);
      expect_launch("first of set after a link return", 0, 32'h7E00_0008, t8 + 82000);
      if (expected[0].size() != 0) fail($sformatf("lost final: %0d frames not seen", expected[0].size()));
      if (reports_expected.size() != 0) fail($sformatf("lost final: %0d reports missing", reports_expected.size()));
    end

    // A tx reset clears port 0's ring while stream 73 has had no entry leave,
    // and while stream 76's old run ends and its new run starts. The walk's
    // markers come ahead of the new entries: a join for 73, an end and a join
    // for 76, a join for 74, which is in the set already and stays counted
    // once, and a join and an end for 77, which leaves it out. Streams 73, 74
    // and 76 count as dropping from the port's return until their firsts of
    // set, before any new entry of theirs has left.
    begin
      longint t9;
      int lost_addrs [$];
      t9 = ((longint'(tick) * 8 + 20000) / 1000) * 1000;
      make_udp(f, 64, 86);
      add_frame(0, 74, t9 + 1000, t9 + 1000, f, FIRST, 32'h7F00_0000, plain, 0, 0);
      add_frame(0, 76, t9 + 2000, t9 + 2000, f, FIRST, 32'h7F00_0001, plain, 0, 0);
      lost_addrs.push_back(next_addr);
      add_frame(0, 76, t9 + 5000, 0, f, LAST | FINAL, 32'h7F00_0002, plain, 0, 0, 0);
      lost_addrs.push_back(next_addr);
      add_frame(0, 76, t9 + 6000, 0, f, FIRST, 32'h7F00_0100, plain, 0, 0, 0);
      lost_addrs.push_back(next_addr);
      add_frame(0, 73, t9 + 10000, 0, f, FIRST, 32'h7F00_0200, plain, 0, 0, 0);
      lost_addrs.push_back(next_addr);
      add_frame(0, 74, t9 + 11000, 0, f, 0, 32'h7F00_0003, plain, 0, 0, 0);
      lost_addrs.push_back(next_addr);
      add_frame(0, 73, t9 + 12000, 0, f, 0, 32'h7F00_0201, plain, 0, 0, 0);
      repeat (5) begin
        void'(expected[0].pop_back());
        void'(reports_expected.pop_back());
      end
      wait_written(0);

      wait_until(t9 + 4000);
      rst_tx = 1;
      repeat (250) @(posedge clk_tx);
      rst_tx = 0;
      foreach (lost_addrs[j])
        foreach (refill_frames[0][i])
          if (refill_frames[0][i].addr == lost_addrs[j]) refill_frames[0].delete(i);
      repeat (20) @(posedge clk_tx);
      if (dut.planner.g_plan[0].plan.seen_count != 11'd2)
        fail($sformatf("ring only: port 0 counts %0d seen after the tx reset, expected streams 74 and 76",
                       dut.planner.g_plan[0].plan.seen_count));
      reg_write(20'h01000, 32'h101);

      add_frame(0, 74, t9 + 1000, 0, f, FINAL | SEQ, 32'h7F00_0010, plain, 1, 0, 0);
      add_frame(0, 76, t9 + 5000, 0, f, FINAL, 32'h7F00_0011, plain, 1, 0, 0);
      add_frame(0, 76, t9 + 6000, 0, f, FINAL | SEQ, 32'h7F00_0012, plain, 1, 0, 0);
      add_frame(0, 77, t9 + 7000, 0, f, FINAL | SEQ, 32'h7F00_0013, plain, 1, 0, 0);
      add_frame(0, 77, t9 + 7000, 0, f, FINAL, 32'h7F00_0014, plain, 1, 0, 0);
      add_frame(0, 73, t9 + 10000, 0, f, FINAL | SEQ, 32'h7F00_0015, plain, 1, 0, 0);
      add_frame(0, 73, t9 + 30000, t9 + 30000 - 20800, f, 0, 32'h7F00_0202, plain, 1, 0);
      add_frame(0, 74, t9 + 31000, t9 + 31000 - 20800, f, 0, 32'h7F00_0004, plain, 1, 0);
      add_frame(0, 76, t9 + 32000, t9 + 32000 - 20800, f, 0, 32'h7F00_0101, plain, 1, 0);
      add_frame(0, 73, t9 + 40000, t9 + 40000, f, FIRST, 32'h7F00_0203, plain, 0, 0);
      add_frame(0, 74, t9 + 41000, t9 + 41000, f, FIRST, 32'h7F00_0005, plain, 0, 0);
      add_frame(0, 76, t9 + 42000, t9 + 42000, f, FIRST | LAST | FINAL, 32'h7F00_0102, plain, 0, 0);
      add_frame(0, 73, t9 + 50000, t9 + 50000, f, LAST | FINAL, 32'h7F00_0204, plain, 0, 0);
      add_frame(0, 74, t9 + 51000, t9 + 51000, f, LAST | FINAL, 32'h7F00_0006, plain, 0, 0);
      wait_written(0);

      wait_until(t9 + 25000);
      reg_access(0, 20'h01004, 0, rdata, error);
      if (!rdata[3]) fail("ring only: port 0 not dropping after the tx reset with streams 73, 74 and 76 under way");
      if (dut.planner.g_plan[0].plan.seen_count != 11'd3 || dut.planner.g_plan[0].plan.marked_count != 11'd3)
        fail($sformatf("ring only: port 0 counts %0d seen and %0d marked after the markers, expected 3 and 3",
                       dut.planner.g_plan[0].plan.seen_count, dut.planner.g_plan[0].plan.marked_count));
      wait_until(t9 + 40500);
      reg_access(0, 20'h01004, 0, rdata, error);
      if (!rdata[3]) fail("ring only: port 0 not dropping after stream 73 rejoined while 74 and 76 drop");
      wait_until(t9 + 43000);
      reg_access(0, 20'h01004, 0, rdata, error);
      if (rdata[3]) fail("ring only: port 0 still dropping after streams 73, 74 and 76 rejoined or ended");
      wait_until(t9 + 53000);
      if (dut.planner.g_plan[0].plan.seen_count != 0 || dut.planner.g_plan[0].plan.marked_count != 0)
        fail($sformatf("ring only: port 0 counts %0d seen and %0d marked at the end",
                       dut.planner.g_plan[0].plan.seen_count, dut.planner.g_plan[0].plan.marked_count));
      expect_launch("first of set after a join", 0, 32'h7F00_0203, t9 + 40000);
      if (expected[0].size() != 0) fail($sformatf("ring only: %0d frames not seen", expected[0].size()));
      if (reports_expected.size() != 0) fail($sformatf("ring only: %0d reports missing", reports_expected.size()));
    end

    // A PLL relock clears it, and it runs again from 0 after the release.
    repeat (20) @(posedge clk_tx);
    rst_tx = 1;
    rst_time = 1;
    repeat (20) @(posedge clk_tx);
    #1;
    if (tick != 0 || time_valid) fail($sformatf("time base at %0d, valid %0d, in its reset", tick, time_valid));
    @(negedge clk_tx);
    rst_time = 0;
    rst_tx = 0;
    repeat (200) @(posedge clk_tx);
    #1;
    if (!time_valid) fail("time not valid 200 cycles after its reset");
    if (tick < 190 || tick > 200) fail($sformatf("time base at %0d 200 cycles after its reset", tick));
    if (dut.phase != 3'(tick % 5) || dut.port_phase[1] != 3'(tick % 5))
      fail($sformatf("grid phase %0d after a relock, tick %0d", dut.phase, tick));
    reg_access(0, 20'h00000, 0, rdata, error);
    if (error || rdata > 32'd4000) fail($sformatf("TIME_NOW_LO reads %0d after a relock", rdata));

    if (decide_misses > 8) fail($sformatf("%0d more decision-time mismatches", decide_misses - 8));
    if (decide_loads == 0 || decide_checks < 10000)
      fail($sformatf("decision-time copies checked in %0d cycles over %0d loads", decide_checks, decide_loads));
    $display("decision times: %0d cycles checked, %0d loads", decide_checks, decide_loads);

    if (errors == 0) $display("PASS tx unit testbench");
    else $display("FAIL tx unit testbench: %0d errors", errors);
    $finish;
  end

  initial begin
    #4_000_000;
    fail("time-out");
    $display("FAIL tx unit testbench: %0d errors", errors);
    $finish;
  end

endmodule
