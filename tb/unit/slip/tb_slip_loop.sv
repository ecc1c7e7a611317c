// Unit test of the slip loop against a behavioural launch rule
`timescale 1ns/1ps
module tb_slip_loop;
  import jcr_pkg::*;

  // Reset rises at time zero, so the asynchronous reset acts before the first clock edge.
  logic clk = 1'b0, clk_tx = 1'b0, rst = 1'b0;
  always #5.882 clk = ~clk;
  always #4 clk_tx = ~clk_tx;

  logic                 ring_wr_valid [NUM_PORTS];
  bit                   ring_room [NUM_PORTS];
  ring_entry_t          ring_wr_entry [NUM_PORTS];
  logic                 wm_valid [NUM_PORTS];
  logic [TIME_W-1:0]    wm_value [NUM_PORTS];
  logic [NUM_PORTS-1:0] ring_clear;
  logic                 flush;
  logic                 rep_valid, rep_ready;
  launch_report_t       rep;
  logic [7:0]           group_map;
  logic [NUM_PORTS-1:0] port_gigabit;
  logic                 post_valid [NUM_PORTS];
  logic                 post_ready [NUM_PORTS];
  launch_post_t         post [NUM_PORTS];
  logic                 reg_valid, reg_resp_valid;
  reg_req_t             reg_req;
  reg_resp_t            reg_resp;
  logic                 lost_valid [NUM_PORTS];
  lost_end_t            lost_end [NUM_PORTS];
  logic                 lost_taken [NUM_PORTS];
  logic [NUM_PORTS-1:0] lost_busy;

  slip_loop dut (
    .clk(clk), .rst(rst), .now_ns('0),
    .ring_wr_valid(ring_wr_valid), .ring_wr_entry(ring_wr_entry),
    .wm_valid(wm_valid), .wm_value(wm_value), .ring_clear(ring_clear), .flush(flush),
    .rep_valid(rep_valid), .rep_ready(rep_ready), .rep(rep),
    .group_map(group_map), .port_gigabit(port_gigabit),
    .post_valid(post_valid), .post_ready(post_ready), .post(post),
    .reg_valid(reg_valid), .reg_req(reg_req), .reg_resp_valid(reg_resp_valid), .reg_resp(reg_resp),
    .lost_valid(lost_valid), .lost_end(lost_end), .lost_taken(lost_taken), .lost_busy(lost_busy)
  );

  // frames of the current phase

  typedef struct {
    longint s;
    int     length;
    bit     keep_fcs;
    int     sent;        // wire length W
    int     k;
    longint launch;
    bit     launched;
    longint posted;
    bit     has_post;
    bit     drop;
  } frame_t;

  frame_t frames [NUM_PORTS][$];
  int     written [NUM_PORTS];
  int     launched [NUM_PORTS];
  int     delivered [NUM_PORTS];
  int     last_post [NUM_PORTS];
  longint busy_until [NUM_PORTS];
  longint pause_until [NUM_PORTS];
  longint tx_time;
  bit     running, exact, pauses, posts_held, rewrites, long_frames, direct, runs;
  int     run_reports;
  int     errors, checks, posts_checked, reposts;
  int     port_mask;
  int     ring_lead, deepest;

  typedef struct {
    launch_report_t r;
    realtime        due;
  } pending_t;
  pending_t reports [$];

  function automatic longint span_ns(frame_t f, bit gigabit);
    return longint'(f.sent + 24) * (gigabit ? 8 : 80);
  endfunction

  // W as the scheduler gives it. A tag inserted or removed moves the length by 4
  // bytes, and a rewritten frame gets a computed FCS, so it is padded to 60.
  int sized [string];

  function automatic void size_frame(ref frame_t fr);
    int  d = 0;
    bit  rewritten = 1'b0;
    if (rewrites && fr.length >= 16) begin
      case ($urandom_range(0, 3))
        0: begin d = 4; rewritten = 1'b1; end
        1: begin d = -4; rewritten = 1'b1; end
        2: rewritten = 1'b1;
        default: ;
      endcase
    end
    fr.sent = fr.keep_fcs && !rewritten ? fr.length : fr.length + d < 60 ? 60 : fr.length + d;
    if (fr.sent > 2047) sized["above 2,047"]++;
    if (rewritten && fr.sent != (fr.keep_fcs || fr.length >= 60 ? fr.length : 60)) sized["moved by the rewrite"]++;
  endfunction

  function automatic longint grid_up(longint t, bit gigabit);
    longint g = gigabit ? 8 : 40;
    return (t + g - 1) / g * g;
  endfunction

  function automatic bit same_group(int a, int b);
    return group_map[2*a +: 2] == group_map[2*b +: 2];
  endfunction

  function automatic bit key_le(int p, int f, int q, int g);
    frame_t a = frames[p][f];
    frame_t b = frames[q][g];
    return b.s < a.s || (b.s == a.s && b.k <= a.k);
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("%0t ERROR %s", $time, what);
  endtask

  // tx side: the launch rule, one decision per 8 ns cycle

  always @(posedge clk_tx) begin
    if (running) begin
      bit due [NUM_PORTS];
      bit go [NUM_PORTS];
      bit down [NUM_PORTS];
      for (int p = 0; p < NUM_PORTS; p++) begin
        due[p] = 1'b0;
        down[p] = launched[p] < frames[p].size() && frames[p][launched[p]].drop;
        if (launched[p] < written[p]) begin
          automatic frame_t f = frames[p][launched[p]];
          automatic longint e = f.s;
          if (busy_until[p] > e) e = busy_until[p];
          if (pause_until[p] > e) e = pause_until[p];
          e = grid_up(e, port_gigabit[p]);
          due[p] = tx_time >= e && (port_gigabit[p] || tx_time % 40 == 0);
        end
        go[p] = due[p];
      end

      // Every peer frame with a smaller or equal key leaves at or before this cycle. A
      // port whose head is to be dropped stands for a port that is down, so it neither
      // waits nor holds a peer.
      for (int round = 0; round < NUM_PORTS; round++)
        for (int p = 0; p < NUM_PORTS; p++)
          if (go[p] && !down[p])
            for (int q = 0; q < NUM_PORTS; q++)
              if (q != p && same_group(p, q) && !down[q])
                for (int g = launched[q]; g < frames[q].size(); g++)
                  if (key_le(p, launched[p], q, g) && !(g == launched[q] && go[q])) go[p] = 1'b0;

      for (int p = 0; p < NUM_PORTS; p++) begin
        if (go[p]) begin
          pending_t item;
          automatic frame_t f = frames[p][launched[p]];
          f.launch   = tx_time;
          f.launched = 1'b1;
          if (f.has_post && !f.drop) begin
            checks++;
            if (f.posted > tx_time)
              fail($sformatf("port %0d entry %0d posted %0d after its launch %0d", p, launched[p], f.posted, tx_time));
            if (exact && f.posted != tx_time)
              fail($sformatf("port %0d entry %0d posted %0d, launched %0d", p, launched[p], f.posted, tx_time));
          end
          frames[p][launched[p]] = f;
          if (!f.drop) busy_until[p] = tx_time + span_ns(f, port_gigabit[p]);
          item.r = '0;
          item.r.port        = 2'(p);
          item.r.sched_time  = f.s;
          item.r.launch_time = tx_time;
          item.r.length      = 11'(f.length);
          item.r.dropped     = f.drop;
          item.r.epoch       = GROUP_EPOCH_W'(launched[p] * 7 + p + 1);
          item.due           = $realtime + 8.0 * $urandom_range(3, 12) + (runs && f.drop ? 400.0 : 0.0);
          // As the planner does, a drop joins the run of a drop report of its port
          // that waits behind another one.
          if (runs && f.drop && reports.size() > 1 && reports[$].r.port == 2'(p) && reports[$].r.dropped
              && reports[$].r.run != '1) begin
            reports[$].r.run++;
          end else begin
            reports.push_back(item);
          end
          launched[p]++;
        end else if (pauses && $urandom_range(0, 999) == 0) begin
          automatic longint start = busy_until[p] > tx_time ? busy_until[p] : tx_time;
          pause_until[p] = start + 512 * $urandom_range(1, 8) * (port_gigabit[p] ? 1 : 10);
        end
      end
      tx_time += 8;
    end
  end

  // sched side: ring writes, posts and reports

  // A post carries the epoch of its port's last report, or zero before the first
  // report after a reset or clear. The engine takes no report between a post's
  // computation and its valid, so the check is made as the valid rises.
  logic [GROUP_EPOCH_W-1:0] last_epoch [NUM_PORTS];
  bit                       post_seen [NUM_PORTS];

  always @(posedge clk) begin
    if (!direct) traffic_cycle();
  end

  task automatic traffic_cycle();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (post_valid[p] && !post_seen[p] && running && post[p].epoch != last_epoch[p])
        fail($sformatf("port %0d post for index %0d carries epoch %0d, its last report %0d", p,
                       post[p].ring_index, post[p].epoch, last_epoch[p]));
      post_seen[p] = post_valid[p];
      if (ring_wr_valid[p]) written[p]++;
      if (post_valid[p] && post_ready[p]) check_post(p, post[p]);
    end
    if (rep_valid && rep_ready) begin
      delivered[rep.port] += int'(rep.run) + 1;
      if (rep.run != '0) run_reports++;
      last_epoch[rep.port] = rep.epoch;
      void'(reports.pop_front());
    end
    for (int p = 0; p < NUM_PORTS; p++)
      if (written[p] - delivered[p] > deepest) deepest = written[p] - delivered[p];

    for (int p = 0; p < NUM_PORTS; p++) begin
      ring_wr_valid[p] <= 1'b0;
      ring_room[p] = $urandom_range(0, 3) != 0;
      post_ready[p]    <= posts_held ? $urandom_range(0, 250) == 0 : $urandom_range(0, 4) != 0;
      if (running && ring_room[p] && written[p] < frames[p].size() && written[p] - launched[p] < ring_lead) begin
        automatic int f = written[p];
        ring_wr_valid[p] <= 1'b1;
        ring_wr_entry[p] <= '0;
        ring_wr_entry[p].sched_time <= frames[p][f].s;
        ring_wr_entry[p].length     <= 11'(frames[p][f].length);
        ring_wr_entry[p].wire_length <= WIRE_W'(frames[p][f].sent);
        ring_wr_entry[p].flags      <= frames[p][f].keep_fcs ? 8'(1 << FLAG_KEEP_FCS) : 8'h0;
        ring_wr_entry[p].seq        <= f;
      end
    end

    rep_valid <= 1'b0;
    if (reports.size() > 0 && $urandom_range(0, 3) != 0) begin
      automatic pending_t item = reports[0];
      if (item.due <= $realtime) begin
        rep_valid <= 1'b1;
        rep       <= item.r;
      end
    end
  endtask

  // The ring index wraps at the ring depth. After a dropped report the loop may post
  // the last two entries again, so the index names the first entry from the one before
  // the last post that has that index.
  task automatic check_post(int p, launch_post_t value);
    int base = last_post[p] - 1;
    int index = base + ((int'(value.ring_index) - base) & (RING_DEPTH - 1));
    posts_checked++;
    if (index < 0 || index >= frames[p].size()) begin
      fail($sformatf("port %0d post for entry %0d after entry %0d", p, index, last_post[p]));
      return;
    end
    if (index <= last_post[p]) reposts++;
    if (index > delivered[p] + 1)
      fail($sformatf("port %0d post for entry %0d with only %0d reports in", p, index, delivered[p]));
    if (value.posted_time % (port_gigabit[p] ? 8 : 40) != 0)
      fail($sformatf("port %0d post %0d off the grid", p, value.posted_time));
    last_post[p] = index;
    if (frames[p][index].drop) return;
    if (frames[p][index].launched) begin
      checks++;
      if (value.posted_time > frames[p][index].launch)
        fail($sformatf("port %0d entry %0d posted %0d after its launch %0d", p, index, value.posted_time,
                       frames[p][index].launch));
    end else begin
      frames[p][index].posted   = value.posted_time;
      frames[p][index].has_post = 1'b1;
    end
  endtask

  // register access

  task automatic reg_access(bit write, logic [19:0] addr, output logic [31:0] data, output bit error);
    @(posedge clk);
    reg_valid <= 1'b1;
    reg_req.write <= write;
    reg_req.addr  <= addr;
    reg_req.wdata <= 32'h1234;
    @(posedge clk);
    reg_valid <= 1'b0;
    while (!reg_resp_valid) @(posedge clk);
    data  = reg_resp.rdata;
    error = reg_resp.error;
  endtask

  task automatic expect_reg(logic [19:0] addr, logic [31:0] value, string name);
    logic [31:0] data;
    bit error;
    reg_access(1'b0, addr, data, error);
    checks++;
    if (error || data !== value)
      fail($sformatf("%s at %05h read %08h error %0d, expected %08h", name, addr, data, error, value));
  endtask

  // Register reads while frames flow, so that they meet the report updates. A count
  // read in mid-phase never exceeds the frames launched so far or falls back.
  bit          reader_on, reader_busy;
  int unsigned count_seen [NUM_PORTS];

  task automatic traffic_reads();
    while (reader_on) begin
      logic [31:0] data;
      bit          error;
      int          p = $urandom_range(0, NUM_PORTS - 1);
      int          kind = $urandom_range(0, 4);
      logic [19:0] addr;
      case (kind)
        0:       addr = 20'h10120 + 20'(p * 'h40);
        1:       addr = 20'h10110 + 20'(p * 'h40);
        2:       addr = 20'h10118 + 20'(p * 'h40);
        3:       addr = 20'h1011C + 20'(p * 'h40);
        default: addr = 20'h11000 + 20'(p * 'h40 + $urandom_range(0, 15) * 4);
      endcase
      reader_busy = 1'b1;
      reg_access(1'b0, addr, data, error);
      reader_busy = 1'b0;
      checks++;
      if (error) fail($sformatf("read of %05h in traffic failed", addr));
      if (kind == 0) begin
        if (data < count_seen[p] || data > 32'(carry_count[p] + launched[p]))
          fail($sformatf("port %0d SLIP_COUNT %0d in traffic, seen %0d, launched %0d", p, data,
                         count_seen[p], carry_count[p] + launched[p]));
        count_seen[p] = data;
      end
      repeat ($urandom_range(0, 5)) @(posedge clk);
    end
  endtask

  // statistics from the launches, compared with the registers

  // totals carried over a ring clear, which keeps the statistics
  longint carry_max [NUM_PORTS], carry_sum [NUM_PORTS];
  int     carry_count [NUM_PORTS];
  int     carry_hist [NUM_PORTS][16];

  task automatic statistics(int p, output longint max_slip, output longint sum, output int count,
                            output int hist [16]);
    max_slip = carry_max[p];
    sum      = carry_sum[p];
    count    = carry_count[p];
    for (int b = 0; b < 16; b++) hist[b] = carry_hist[p][b];
    foreach (frames[p][f]) begin
      longint slip = frames[p][f].launch - frames[p][f].s;
      longint units = slip / 8;
      int bin = 0;
      if (frames[p][f].drop) continue;
      if (slip > max_slip) max_slip = slip;
      sum += slip;
      count++;
      for (int b = 1; b < 15; b++) if (units >= (longint'(1) << (b - 1))) bin = b;
      if (units >= (longint'(1) << 14)) bin = 15;
      hist[bin]++;
    end
  endtask

  task automatic check_statistics();
    for (int p = 0; p < NUM_PORTS; p++) begin
      longint max_slip, sum;
      int     hist [16];
      int     count;
      statistics(p, max_slip, sum, count, hist);
      expect_reg(20'h10110 + 20'(p * 'h40), 32'(max_slip), "SLIP_MAX");
      expect_reg(20'h10118 + 20'(p * 'h40), sum[31:0], "SLIP_SUM_LO");
      expect_reg(20'h1011C + 20'(p * 'h40), sum[63:32], "SLIP_SUM_HI");
      expect_reg(20'h10120 + 20'(p * 'h40), 32'(count), "SLIP_COUNT");
      expect_reg(20'h10100 + 20'(p * 'h40), 32'(0), "RING_LEVEL");
      for (int b = 0; b < 16; b++)
        expect_reg(20'h11000 + 20'(p * 'h40 + b * 4), 32'(hist[b]), $sformatf("SLIP_HIST %0d", b));
    end
  endtask

  // one phase: frames on the ports in port_mask, then wait until all have left

  task automatic run_phase(string name, int count, int spacing, bit with_exact, bit with_pauses,
                           logic [NUM_PORTS-1:0] gigabit, logic [7:0] groups, int mask,
                           bit by_clear = 1'b0, int lead = 12, longint hold = 0, int reach = 0,
                           int drop_mask = 0, int follow_mask = 0);
    int errors_at_start = errors;
    int reposts_at_start = reposts;
    running = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      longint max_slip, sum;
      int     hist [16];
      int     total;
      statistics(p, max_slip, sum, total, hist);
      carry_max[p]   = by_clear ? max_slip : 0;
      carry_sum[p]   = by_clear ? sum : 0;
      carry_count[p] = by_clear ? total : 0;
      for (int b = 0; b < 16; b++) carry_hist[p][b] = by_clear ? hist[b] : 0;
    end
    if (by_clear) ring_clear <= '1;
    else rst <= 1'b1;
    repeat (4) @(posedge clk);
    port_gigabit = gigabit;
    group_map    = groups;
    exact        = with_exact;
    pauses       = with_pauses;
    port_mask    = mask;
    reports.delete();
    tx_time = 0;
    ring_lead = lead;
    deepest = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      longint s = 2000 + $urandom_range(0, 400);
      frames[p].delete();
      written[p] = 0;
      launched[p] = 0;
      delivered[p] = 0;
      last_epoch[p] = '0;
      last_post[p] = -1;
      busy_until[p] = 0;
      pause_until[p] = hold;
      if (mask[p] && follow_mask[p]) begin
        follow_frames(p);
      end else if (mask[p] && drop_mask != 0) begin
        drop_frames(p, count, drop_mask[p]);
      end else if (mask[p]) begin
        for (int f = 0; f < count; f++) begin
          frame_t fr;
          fr = '{default: 0};
          fr.s = s;
          case ($urandom_range(0, 7))
            0, 1:    fr.length = long_frames ? $urandom_range(1519, 2047) : $urandom_range(60, 1514);
            2:       fr.length = $urandom_range(40, 59);
            default: fr.length = long_frames ? 2047 - $urandom_range(0, 1) : 60;
          endcase
          fr.keep_fcs = $urandom_range(0, 5) == 0;
          size_frame(fr);
          fr.k = (f > 0 && frames[p][f-1].s == s) ? frames[p][f-1].k + 1 : 0;
          frames[p].push_back(fr);
          // equal times on several ports are common in tap captures
          case ($urandom_range(0, 3))
            0: s += 0;
            1: s += $urandom_range(1, spacing);
            2: s = ((s + spacing) / 100) * 100;
            default: s += spacing * 4;
          endcase
        end
      end
    end
    @(posedge clk);
    rst <= 1'b0;
    ring_clear <= '0;
    repeat (80) @(posedge clk);   // histogram clear after reset
    running = 1'b1;
    for (int p = 0; p < NUM_PORTS; p++) count_seen[p] = carry_count[p];
    reader_on = 1'b1;

    fork
      begin
        bit done = 1'b0;
        while (!done) begin
          @(posedge clk);
          done = reports.size() == 0;
          for (int p = 0; p < NUM_PORTS; p++)
            if (launched[p] != frames[p].size()) done = 1'b0;
        end
      end
      begin
        #(10ms);
        fail($sformatf("%s timed out", name));
      end
      traffic_reads();
    join_any
    reader_on = 1'b0;
    wait (!reader_busy);
    disable fork;
    repeat (20) @(posedge clk);
    running = 1'b0;
    check_statistics();
    if (deepest < reach) fail($sformatf("%s reached %0d outstanding entries, not %0d", name, deepest, reach));
    $display("%s: %0d frames, %0d posts (%0d again), %0d outstanding at most, %s", name,
             count * $countones(mask), posts_checked, reposts - reposts_at_start, deepest,
             errors == errors_at_start ? "pass" : "FAIL");
  endtask

  // Sparse gigabit frames, so that every sent frame leaves at its own s. On a dropping
  // port runs of long frames are dropped, each followed within 2 to 4 us by the next
  // entry, well inside the end the dropped frame would have had. A post that counts the
  // dropped frame as sent then lies past that entry's launch, and the gap leaves room
  // for the report of the drop to come back and the entry to be posted again. With
  // runs, a run has 2 to 24 drops 8 to 24 ns apart, reported late enough to be taken
  // as runs, and the frame behind it follows 3 to 5 us later.
  task automatic drop_frames(int p, int count, bit dropping);
    longint s = 2000 + $urandom_range(0, 400);
    int run = 0;
    for (int f = 0; f < count; f++) begin
      frame_t fr;
      fr = '{default: 0};
      fr.s = s;
      if (runs && dropping && run == 0 && f > 0 && !frames[p][f-1].drop && $urandom_range(0, 1) == 0)
        run = $urandom_range(2, 24);
      else if (!runs && dropping && run == 0 && $urandom_range(0, 4) == 0) run = $urandom_range(1, 3);
      fr.drop = run != 0;
      fr.length = fr.drop ? $urandom_range(600, 1514) : $urandom_range(60, 1514);
      fr.keep_fcs = !fr.drop && $urandom_range(0, 5) == 0;
      size_frame(fr);
      frames[p].push_back(fr);
      if (run != 0 && runs) begin
        run--;
        s += run != 0 ? 8 * $urandom_range(1, 3) : $urandom_range(3000, 5000);
      end else if (run != 0) begin
        run--;
        s += $urandom_range(2000, 4000);
      end else begin
        s += span_ns(fr, port_gigabit[p]) + $urandom_range(100, 3000);
      end
    end
  endtask

  // Short frames 4 ns after each frame of port 0, so that they wait for port 0 while it
  // is up and not while it drops. The first drop of a run is followed 1 us later
  // instead, because a post made before its report comes back cannot know of it.
  task automatic follow_frames(int p);
    foreach (frames[0][f]) begin
      frame_t fr;
      bit first_drop = frames[0][f].drop && (f == 0 || !frames[0][f-1].drop);
      fr = '{default: 0};
      fr.s = frames[0][f].s + (first_drop ? 1000 : 4);
      fr.length = 60;
      size_frame(fr);
      frames[p].push_back(fr);
    end
  endtask


  // Ends and joins lost with a ring clear. Entries of every kind go into all four rings
  // and the first ones are reported, then the rings are cleared, with more writes while
  // the clear lasts and in some runs a second clear in the middle of the walk. We take
  // each item handed over after a random wait and write its marker into the ring, as
  // the scheduler does, and report some of those markers while the walk goes on. The
  // items must come in ring order, over the entries not reported at the first clear
  // and the writes while it lasts: every end, and a join for each first of set that
  // is its stream's latest among the scheduler's writes, with no end of its stream and
  // no port marker written after it. A join marker written again is a join unless a
  // port marker follows it. A second clear during the walk starts it again from the
  // same first entry, and a port whose walk was done walks the markers written since.
  // Then the markers are reported, and the posts of the new session must start from
  // ring index 0.
  typedef struct {
    logic [7:0] flags;
    int         stream;
    longint     s;
    int         index;     // snoop FIFO index, counted from the reset
    bit         again;     // a marker written from a handed-over item
  } written_t;

  written_t walk_ends [NUM_PORTS][$];     // items the walk still has to hand over
  written_t walk_range [NUM_PORTS][$];    // entries of the current walk
  written_t session [NUM_PORTS][$];       // written since the last clear, not reported
  semaphore report_bus = new(1);
  bit       clears_done;          // no further clear in this round, so reports may flow
  int       session_written [NUM_PORTS];
  int       ends_taken [NUM_PORTS];
  int       joins_taken [NUM_PORTS];
  int       joins_passed [NUM_PORTS];
  int       write_index [NUM_PORTS];
  int       latest_first [NUM_PORTS][int];   // stream to the index of its latest first of set, or -1
  int       last_stop [NUM_PORTS];
  bit       restarts [NUM_PORTS];       // walking at the clear, so walking again from the start
  longint   next_s [NUM_PORTS];
  bit       clear_on;
  int       lost_errors;

  function automatic bit entry_marker(written_t e);
    return e.flags[FLAG_FINAL] && !e.flags[FLAG_LAST];
  endfunction

  function automatic bit entry_join_marker(written_t e);
    return entry_marker(e) && e.flags[FLAG_JOIN];
  endfunction

  function automatic bit entry_ends(written_t e);
    return e.flags[FLAG_FINAL] && !entry_join_marker(e);
  endfunction

  function automatic bit entry_joins(written_t e);
    return entry_join_marker(e) || (e.flags[FLAG_FIRST] && !e.flags[FLAG_FINAL]);
  endfunction

  // The items that a walk over these entries hands over, from the scheduler's writes so far
  function automatic void expect_items(int p);
    walk_ends[p].delete();
    foreach (walk_range[p][i]) begin
      written_t e;
      bit stopped;
      e = walk_range[p][i];
      stopped = last_stop[p] > e.index;
      if (entry_ends(e)) begin
        walk_ends[p].push_back(e);
      end else if (entry_joins(e)) begin
        if (!stopped && (entry_join_marker(e) || (latest_first[p].exists(e.stream)
                                                  && latest_first[p][e.stream] == e.index)))
          walk_ends[p].push_back(e);
        else
          joins_passed[p]++;
      end
    end
  endfunction

  function automatic written_t random_entry(int p);
    written_t e;
    case ($urandom_range(0, 5))
      0:       e.flags = 8'(1 << FLAG_FINAL | 1 << FLAG_LAST);
      1:       e.flags = MARKER_STREAM;
      2:       e.flags = $urandom_range(0, 7) == 0 ? MARKER_PORT : 8'(1 << FLAG_FIRST);
      default: e.flags = $urandom_range(0, 1) ? 8'(1 << FLAG_FIRST) : 8'(1 << FLAG_LAST);
    endcase
    e.stream = $urandom_range(0, 2) == 0 ? $urandom_range(0, 1023) : $urandom_range(0, 11);
    next_s[p] += $urandom_range(0, 3) * 700;
    e.s = next_s[p];
    e.again = 1'b0;
    return e;
  endfunction

  // Everything here is driven at the falling edge, where the loop's outputs are
  // steady, so the loop takes each input at the rising edge that follows.
  task automatic write_entry(int p, written_t e);
    ring_wr_valid[p] = 1'b1;
    ring_wr_entry[p] = '0;
    ring_wr_entry[p].sched_time  = e.s;
    ring_wr_entry[p].stream      = 10'(e.stream);
    ring_wr_entry[p].flags       = e.flags;
    ring_wr_entry[p].wire_length = WIRE_W'(60);
    ring_wr_entry[p].length      = 11'd60;
    e.index = write_index[p]++;
    if (!e.again) begin
      if (entry_marker(e) && e.flags[FLAG_FIRST]) last_stop[p] = e.index;
      else if (entry_ends(e))                     latest_first[p][e.stream] = -1;
      else if (entry_joins(e))                    latest_first[p][e.stream] = e.index;
    end
    // A marker written while a second clear lasts is neither walked nor in the new session.
    if (clear_on) begin
      if (!restarts[p]) walk_range[p].push_back(e);
    end else begin
      session[p].push_back(e);
      session_written[p]++;
    end
  endtask

  // A port that is walking starts again over the same entries, and one that is not
  // walks its unreported entries and the writes while the clear lasts.

  task automatic start_clear();
    clear_on = 1'b1;
    ring_clear = '1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      restarts[p] = lost_busy[p];
      if (!restarts[p]) begin
        walk_range[p] = session[p];
      end
      session[p].delete();
      session_written[p] = 0;
    end
  endtask

  task automatic end_clear();
    clear_on = 1'b0;
    ring_clear = '0;
    for (int p = 0; p < NUM_PORTS; p++) expect_items(p);
  endtask

  // Reports in ring order, a marker flagged as one and a frame dropped or sent at its s.
  task automatic report_entries(int p, int count);
    for (int i = 0; i < count; i++) begin
      written_t e;
      report_bus.get(1);
      e = session[p].pop_front();
      @(negedge clk);
      rep = '0;
      rep.port        = 2'(p);
      rep.stream      = 10'(e.stream);
      rep.sched_time  = e.s;
      rep.launch_time = e.s;
      rep.length      = 11'd60;
      rep.marker      = entry_marker(e);
      rep.dropped     = 1'($urandom_range(0, 1));
      rep_valid       = 1'b1;
      while (!rep_ready) @(negedge clk);
      @(negedge clk);
      rep_valid = 1'b0;
      report_bus.put(1);
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end
  endtask

  logic [RING_PTR_W-1:0] posts_seen [NUM_PORTS][$];
  int offered_at_take [NUM_PORTS];
  int walk_reports [NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_ahead
    bit taken_before;
    always @(posedge clk) begin
      if (direct && taken_before && lost_valid[p]) offered_at_take[p]++;
      taken_before = lost_valid[p] && lost_taken[p];
    end
  end

  always @(posedge clk)
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (direct && post_valid[p] && post_ready[p]) posts_seen[p].push_back(post[p].ring_index);
      if (direct && rep_valid && rep_ready && rep.port == 2'(p) && lost_busy[p]) walk_reports[p]++;
      if (direct && !clear_on && lost_busy[p] && post_valid[p])
        lost_fail($sformatf("port %0d posts while its lost ends are walked", p));
    end

  task automatic lost_fail(string what);
    lost_errors++;
    fail(what);
  endtask

  // The scheduler's part: take an item after a random wait and write its marker a
  // cycle later.
  task automatic take_ends(int p, int second_after);
    while (lost_busy[p] || lost_valid[p]) begin
      @(negedge clk);
      if (lost_valid[p] && $urandom_range(0, 5) == 0) begin
        written_t want, marker;
        if (walk_ends[p].size() == 0) begin
          lost_fail($sformatf("port %0d hands over stream %0d at s=%0d, no item left", p, lost_end[p].stream,
                              lost_end[p].sched_time));
        end else begin
          want = walk_ends[p].pop_front();
          if (int'(lost_end[p].stream) != want.stream || longint'(lost_end[p].sched_time) != want.s
              || lost_end[p].all != (entry_marker(want) && want.flags[FLAG_FIRST])
              || lost_end[p].joins != entry_joins(want))
            lost_fail($sformatf("port %0d hands over stream %0d at s=%0d (all %0d, join %0d), expected stream %0d at s=%0d flags %h index %0d", p, lost_end[p].stream, lost_end[p].sched_time,
                                lost_end[p].all, lost_end[p].joins, want.stream, want.s, want.flags, want.index));
        end
        lost_taken[p] = 1'b1;
        if (lost_end[p].joins) joins_taken[p]++;
        else                   ends_taken[p]++;
        marker.flags  = lost_end[p].all ? MARKER_PORT : lost_end[p].joins ? MARKER_JOIN : MARKER_STREAM;
        marker.stream = int'(lost_end[p].stream);
        marker.s      = lost_end[p].sched_time;
        marker.again  = 1'b1;
        @(negedge clk);
        lost_taken[p] = 1'b0;
        write_entry(p, marker);
        @(negedge clk);
        ring_wr_valid[p] = 1'b0;
        // A report still on its way at a clear would be lost with the crossing, so
        // markers are reported only once no further clear can come.
        if (clears_done && session[p].size() != 0 && $urandom_range(0, 2) == 0) report_entries(p, 1);
        if (ends_taken[p] + joins_taken[p] == second_after) begin
          start_clear();
          repeat ($urandom_range(2, 60)) @(negedge clk);
          end_clear();
          clears_done = 1'b1;
        end
      end
    end
  endtask

  task automatic lost_phase(int round);
    int second [NUM_PORTS];
    int written_before [NUM_PORTS];
    lost_errors = 0;
    direct = 1'b1;
    running = 1'b0;
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (80) @(posedge clk);
    @(negedge clk);
    clear_on = 1'b0;
    rep_valid = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      ring_wr_valid[p] = 1'b0;
      post_ready[p] = 1'b1;
      lost_taken[p] = 1'b0;
      walk_ends[p].delete();
      walk_range[p].delete();
      session[p].delete();
      posts_seen[p].delete();
      latest_first[p].delete();
      last_stop[p] = -1;
      restarts[p] = 1'b0;
      write_index[p] = 0;
      session_written[p] = 0;
      ends_taken[p] = 0;
      joins_taken[p] = 0;
      joins_passed[p] = 0;
      offered_at_take[p] = 0;
      walk_reports[p] = 0;
      next_s[p] = 5000;
    end

    // A first session, with the ring of port 3 near its depth and more entries
    // outstanding than it holds.
    for (int p = 0; p < NUM_PORTS; p++) written_before[p] = p == 3 ? 540 : $urandom_range(0, 300);
    for (int i = 0; i < 540; i++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        ring_wr_valid[p] = 1'b0;
        if (i < written_before[p]) write_entry(p, random_entry(p));
      end
      @(negedge clk);
    end
    for (int p = 0; p < NUM_PORTS; p++) ring_wr_valid[p] = 1'b0;

    // In round 2 a flush stops every stream written so far, so none of them joins.
    if (round == 2) begin
      flush = 1'b1;
      repeat (3) @(negedge clk);
      flush = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) last_stop[p] = write_index[p];
      for (int i = 0; i < 30; i++) begin
        for (int p = 0; p < NUM_PORTS; p++) write_entry(p, random_entry(p));
        @(negedge clk);
      end
      for (int p = 0; p < NUM_PORTS; p++) ring_wr_valid[p] = 1'b0;
    end

    for (int p = 0; p < NUM_PORTS; p++) report_entries(p, $urandom_range(0, session[p].size()));
    repeat (20) @(negedge clk);

    // the clear, with writes while it lasts
    start_clear();
    for (int i = 0; i < 40; i++) begin
      @(negedge clk);
      for (int p = 0; p < NUM_PORTS; p++) begin
        ring_wr_valid[p] = 1'b0;
        if (i % 7 == p) write_entry(p, random_entry(p));
      end
    end
    @(negedge clk);
    for (int p = 0; p < NUM_PORTS; p++) ring_wr_valid[p] = 1'b0;
    end_clear();
    @(negedge clk);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!lost_busy[p]) lost_fail($sformatf("port %0d not walking after a clear", p));
      second[p] = round == 1 && walk_ends[p].size() > 2 ? $urandom_range(1, walk_ends[p].size() - 1) : -1;
    end
    clears_done = second[0] < 0;

    // The clears are common to the ports, so a second one comes from port 0's walk,
    // and a port whose walk was done then walks again.
    do begin
      fork
        take_ends(0, second[0]);
        take_ends(1, -1);
        take_ends(2, -1);
        take_ends(3, -1);
      join
      @(negedge clk);
    end while (lost_busy != '0);
    repeat (4) @(posedge clk);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (lost_busy[p] || walk_ends[p].size() != 0)
        lost_fail($sformatf("port %0d walk ends with %0d items left", p, walk_ends[p].size()));
      $display("lost_ends round %0d: port %0d, %0d ends and %0d joins handed over, %0d firsts of set passed over, %0d offered as the one before was taken, %0d reports in the walk",
               round, p, ends_taken[p], joins_taken[p], joins_passed[p], offered_at_take[p], walk_reports[p]);
    end
    if (joins_taken.sum() == 0 || joins_passed.sum() == 0)
      lost_fail("no join handed over or none passed over, the round tests nothing there");
    if (round == 1 && !restarts[0]) lost_fail("port 0 did not walk again from the start");

    // New entries behind the markers, posted once the markers have been reported
    for (int p = 0; p < NUM_PORTS; p++) begin
      written_before[p] = session_written[p];
      posts_seen[p].delete();
    end
    for (int i = 0; i < 3; i++) begin
      written_t e;
      @(negedge clk);
      for (int p = 0; p < NUM_PORTS; p++) begin
        e.flags = 8'(1 << FLAG_FIRST);
        e.stream = 5;
        next_s[p] += 1000;
        e.s = next_s[p];
        write_entry(p, e);
      end
    end
    @(negedge clk);
    for (int p = 0; p < NUM_PORTS; p++) ring_wr_valid[p] = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) report_entries(p, session[p].size() - 3);
    repeat (100) @(posedge clk);
    for (int p = 0; p < NUM_PORTS; p++)
      if (posts_seen[p].size() == 0 || int'(posts_seen[p][0]) != written_before[p])
        lost_fail($sformatf("port %0d first post after the walk for ring index %0d, expected %0d", p,
                            posts_seen[p].size() == 0 ? -1 : int'(posts_seen[p][0]), written_before[p]));
    direct = 1'b0;
    $display("lost_ends round %0d: %s", round, lost_errors == 0 ? "pass" : "FAIL");
  endtask

  // Walk rate. Each port gets a run of entries, a third of them firsts of set of
  // a few streams and the rest plain frames, and a flush then stops every stream,
  // so that the walk after the clear finds no item. The walk must read one entry
  // a cycle whatever its kind, so it must end within the entry count plus the few
  // cycles of its pipeline.
  localparam int WALK_SLACK = 6;

  task automatic walk_rate_phase();
    int count [NUM_PORTS];
    int cycles [NUM_PORTS];
    int firsts [NUM_PORTS];
    bit offered [NUM_PORTS];
    int rate_errors;
    rate_errors = errors;
    direct = 1'b1;
    clear_on = 1'b0;
    running = 1'b0;
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (80) @(posedge clk);
    @(negedge clk);
    rep_valid = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      ring_wr_valid[p] = 1'b0;
      lost_taken[p] = 1'b0;
      post_ready[p] = 1'b1;
      count[p] = p == 3 ? 744 : $urandom_range(40, 700);
      cycles[p] = 0;
      firsts[p] = 0;
      offered[p] = 1'b0;
    end

    for (int i = 0; i < 744; i++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        ring_wr_valid[p] = i < count[p];
        ring_wr_entry[p] = '0;
        ring_wr_entry[p].sched_time  = 64'(5000 + 700 * i);
        ring_wr_entry[p].stream      = 10'($urandom_range(0, 7));
        ring_wr_entry[p].flags       = $urandom_range(0, 2) == 0 ? 8'(1 << FLAG_FIRST) : 8'(1 << FLAG_LAST);
        ring_wr_entry[p].wire_length = WIRE_W'(60);
        ring_wr_entry[p].length      = 11'd60;
        if (ring_wr_valid[p] && ring_wr_entry[p].flags[FLAG_FIRST]) firsts[p]++;
      end
      @(negedge clk);
    end
    for (int p = 0; p < NUM_PORTS; p++) ring_wr_valid[p] = 1'b0;
    flush = 1'b1;
    ring_clear = '1;
    clear_on = 1'b1;
    repeat (3) @(negedge clk);
    flush = 1'b0;
    ring_clear = '0;
    clear_on = 1'b0;

    // cycles from the end of the clear until the walk is done
    for (int guard = 0; lost_busy != '0 && guard < 4000; guard++) begin
      @(negedge clk);
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (lost_busy[p]) cycles[p]++;
        if (lost_valid[p]) offered[p] = 1'b1;
      end
    end

    for (int p = 0; p < NUM_PORTS; p++) begin
      checks++;
      $display("walk_rate: port %0d walked %0d entries (%0d firsts of set) in %0d cycles", p, count[p],
               firsts[p], cycles[p]);
      if (offered[p]) fail($sformatf("walk_rate: port %0d offered an item, the entries hold none", p));
      if (cycles[p] > count[p] + WALK_SLACK)
        fail($sformatf("walk_rate: port %0d walked %0d entries in %0d cycles, above %0d", p, count[p], cycles[p],
                       count[p] + WALK_SLACK));
    end
    direct = 1'b0;
    $display("walk_rate: %s", errors == rate_errors ? "pass" : "FAIL");
  endtask

  // register map edges

  // Every entry reported, so every ring level is back to zero.
  task automatic check_ring_levels();
    expect_reg(20'h10100, '0, "port 0 ring level");
    expect_reg(20'h10140, '0, "port 1 ring level");
    expect_reg(20'h10180, '0, "port 2 ring level");
    expect_reg(20'h101C0, '0, "port 3 ring level");
  endtask

  task automatic check_registers();
    logic [31:0] data;
    bit error;
    reg_access(1'b1, 20'h10110, data, error);
    checks++;
    if (!error) fail("write to SLIP_MAX accepted");
    reg_access(1'b0, 20'h10114, data, error);
    checks++;
    if (!error) fail("read of an unused offset accepted");
    reg_access(1'b0, 20'h11200, data, error);
    checks++;
    if (!error) fail("read outside the histogram accepted");

    @(posedge clk);
    wm_valid[2] <= 1'b1;
    wm_value[2] <= 64'h0000_0123_4567_89A8;
    @(posedge clk);
    wm_valid[2] <= 1'b0;
    expect_reg(20'h10188, 32'h4567_89A8, "WATERMARK_LO");
    expect_reg(20'h1018C, 32'h0000_0123, "WATERMARK_HI");
    $display("registers: %s", errors == 0 ? "pass" : "FAIL");
  endtask

  initial begin
    errors = 0;
    checks = 0;
    posts_checked = 0;
    reposts = 0;
    reg_valid = 1'b0;
    reg_req = '0;
    rep_valid = 1'b0;
    rep = '0;
    ring_clear = '0;
    flush = 1'b0;
    group_map = 8'b11_10_01_00;
    port_gigabit = '1;
    running = 1'b0;
    posts_held = 1'b0;
    rewrites = 1'b1;
    long_frames = 1'b0;
    reader_on = 1'b0;
    reader_busy = 1'b0;
    direct = 1'b0;
    runs = 1'b0;
    run_reports = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      lost_taken[p] = 1'b0;
      ring_wr_valid[p] = 1'b0;
      ring_wr_entry[p] = '0;
      post_ready[p] = 1'b1;
      wm_valid[p] = 1'b0;
      wm_value[p] = '0;
    end

    run_phase("single_port_exact", 60, 3000, 1'b1, 1'b0, 4'b1111, 8'b11_10_01_00, 4'b0001);
    run_phase("one_group", 80, 900, 1'b0, 1'b0, 4'b1111, 8'b00_00_00_00, 4'b1111);
    run_phase("one_group_pauses", 80, 900, 1'b0, 1'b1, 4'b1111, 8'b00_00_00_00, 4'b1111);
    run_phase("two_groups_mixed_speed", 40, 9000, 1'b0, 1'b1, 4'b0101, 8'b01_01_00_00, 4'b1111);
    run_phase("slow_single_exact", 30, 30000, 1'b1, 1'b0, 4'b0000, 8'b11_10_01_00, 4'b0010);

    // long frames, rewritten up to W = 2,051, at both speeds
    long_frames = 1'b1;
    run_phase("long_exact", 60, 3000, 1'b1, 1'b0, 4'b1111, 8'b11_10_01_00, 4'b0001);
    run_phase("long_slow_exact", 30, 30000, 1'b1, 1'b0, 4'b0000, 8'b11_10_01_00, 4'b0100);
    run_phase("long_one_group", 60, 2000, 1'b0, 1'b1, 4'b1111, 8'b00_00_00_00, 4'b1111);
    long_frames = 1'b0;

    // entries leave before their posts, so reports arrive for entries never posted
    posts_held = 1'b1;
    run_phase("posts_held", 60, 300, 1'b0, 1'b0, 4'b1111, 8'b00_00_00_00, 4'b1111);
    posts_held = 1'b0;

    // A pause holds the ports while their rings fill. tx frees a ring slot when it loads
    // the entry, so 512 ring entries, 3 loaded heads and the queued reports are
    // outstanding at once, more than the ring holds.
    run_phase("ring_full_paused", 600, 300, 1'b0, 1'b0, 4'b1111, 8'b00_00_00_00, 4'b0011, 1'b0,
              540, 40000, 530);

    // Drops on ports 0 and 2 in one group. Each run's first drop takes back the posts
    // of the whole group, which may count the dropped entries, and the loop posts them
    // again before they leave.
    run_phase("drops_one_port", 120, 0, 1'b0, 1'b0, 4'b1111, 8'b11_10_01_00, 4'b0001, 1'b0,
              12, 0, 0, 4'b0001);
    run_phase("drops_in_group", 120, 0, 1'b0, 1'b0, 4'b1111, 8'b00_00_00_00, 4'b1111, 1'b0,
              12, 0, 0, 4'b0101);
    run_phase("drops_mixed_speed", 120, 0, 1'b0, 1'b0, 4'b1110, 8'b11_10_00_00, 4'b0011, 1'b0,
              12, 0, 0, 4'b0001, 4'b0010);
    check_ring_levels();

    // Runs of drops reported as one report each, on one port and on two ports whose
    // reports interleave. The loop moves past every entry of a run and takes back the
    // posts beyond its first, so the frame behind is posted exactly and every ring
    // level returns to zero. The ports are in groups of their own, because a post of
    // a peer made before a run's report arrives may count its drops as sent, which
    // the planner ignores (decision 9 of the launch protocol).
    runs = 1'b1;
    run_reports = 0;
    run_phase("drop_runs_one_port", 160, 0, 1'b1, 1'b0, 4'b1111, 8'b11_10_01_00, 4'b0001, 1'b0,
              40, 0, 0, 4'b0001);
    check_ring_levels();
    run_phase("drop_runs_two_ports", 160, 0, 1'b1, 1'b0, 4'b1111, 8'b11_10_01_00, 4'b0101, 1'b0,
              40, 0, 0, 4'b0101);
    check_ring_levels();
    runs = 1'b0;
    if (run_reports == 0) fail("drop runs: no report of a run reached the loop");
    $display("drop runs: %0d reports of runs", run_reports);

    // a ring clear keeps the statistics and restarts the ring indexes
    run_phase("after_ring_clear", 40, 900, 1'b0, 1'b0, 4'b1111, 8'b00_00_00_00, 4'b1111, 1'b1);
    check_registers();

    // ends and joins lost with a ring clear, then with a second clear in the walk, then
    // behind a flush
    lost_phase(0);
    lost_phase(1);
    lost_phase(2);
    walk_rate_phase();

    foreach (sized[name]) $display("frames %s: %0d", name, sized[name]);
    if (!sized.exists("above 2,047") || !sized.exists("moved by the rewrite")) begin
      errors++;
      $display("ERROR no frame above 2,047 or none moved by the rewrite, the run tests nothing there");
    end
    $display("tb_slip_loop: %0d checks, %0d posts, %0d errors", checks, posts_checked, errors);
    if (errors == 0 && checks > 0 && posts_checked > 0) $display("tb_slip_loop: PASS");
    else $display("tb_slip_loop: FAIL");
    $finish;
  end

endmodule
