// sched_top against a per-stream reference: order, times, sequence numbers and fields
module tb_sched_top;
  import jcr_pkg::*;

  localparam logic [19:0] STREAM_BASE = 20'h00000;
  localparam logic [19:0] STATE_BASE  = 20'h08000;
  localparam logic [19:0] GO          = 20'h10000;
  localparam logic [19:0] STATUS      = 20'h10004;
  localparam logic [19:0] REFUSED     = 20'h10008;
  localparam logic [19:0] DESC_WAITS  = 20'h1000C;
  localparam logic [19:0] GROUP_MAP   = 20'h10010;
  localparam logic [19:0] IMAGE_FORMAT = 20'h10014;
  localparam logic [19:0] RATE        = 20'h10020;
  localparam int MAX_STREAMS = 16;

  // clocks and time base
  // Reset rises at time zero, so the asynchronous reset acts before the first clock edge
  logic clk;
  logic rst = 1'b0;
  logic [TIME_W-1:0] tick_ns;
  logic [TIME_W-1:0] now_ns;
  logic time_valid;
  logic [LOADS_W-1:0] time_loads = '0, wm_loads;
  longint cycle = 0;

  initial begin
    clk = 0;
    forever #5.882 clk = ~clk;
  end

  initial begin
    tick_ns = 64'h0000_0123_00F9_0000;
    forever #8 tick_ns = tick_ns + 64'd8;
  end

  always @(posedge clk) begin
    now_ns <= tick_ns;
    cycle  <= cycle + 1;
  end

  // DUT
  logic        flush;
  logic        reg_valid;
  reg_req_t    reg_req;
  logic        reg_resp_valid;
  reg_resp_t   reg_resp;
  logic        slip_reg_valid;
  reg_req_t    slip_reg_req;
  logic        slip_reg_resp_valid = 0;
  reg_resp_t   slip_reg_resp;
  logic        desc_req_valid, desc_req_ready;
  logic [22:0] desc_req_addr;
  logic [15:0] desc_req_tag;
  logic        desc_rsp_valid = 0;
  logic        desc_rsp_ready;
  logic [15:0] desc_rsp_tag;
  logic [127:0] desc_rsp_data;
  logic        ring_wr_valid [NUM_PORTS];
  logic        ring_wr_epoch [NUM_PORTS];
  ring_entry_t ring_wr_entry [NUM_PORTS];
  logic        ring_up       [NUM_PORTS];
  logic        ring_epoch    [NUM_PORTS];
  logic [RING_PTR_W:0] ring_freed [NUM_PORTS];
  logic        wm_valid [NUM_PORTS];
  logic [TIME_W-1:0] wm_value [NUM_PORTS];
  logic        config_locked;
  logic [7:0]  group_map;
  logic [NUM_PORTS-1:0] ring_idle;
  logic        lost_valid [NUM_PORTS];
  lost_end_t   lost_end   [NUM_PORTS];
  logic        lost_taken [NUM_PORTS];
  logic [NUM_PORTS-1:0] lost_busy;

  sched_top dut (.*, .flush_level(flush));

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("ERROR [%0t] %s", $time, text);
  endfunction

  // heap clear sweep, 1,024 cycles after its last request
  int clear_cycles = 0;

  always @(posedge clk) begin
    if (dut.u_heap.rst_local || dut.u_heap.clear) clear_cycles <= 0;
    else if (dut.u_heap.clear_busy) clear_cycles <= clear_cycles + 1;
    else if (clear_cycles != 0) begin
      if (clear_cycles != 1024) fail($sformatf("heap clear lasted %0d cycles, not 1,024", clear_cycles));
      clear_cycles <= 0;
    end
  end

  // The stream tables are written back while the next event reads them, so the two
  // must never be the same stream. A marker event reads no stream. Fractions come
  // from the rate pipeline and must never be written in the cycle the tables are read.
  always @(posedge clk) begin
    if (!dut.rst_local && !dut.clearing && dut.wb_phase && dut.ev_kind != dut.EV_NONE && dut.ev_kind != dut.EV_MARK
        && (dut.wb_cfg || dut.wb_dyn || dut.wb_desc) && dut.rd_stream == dut.wb_stream) begin
      fail($sformatf("stream %0d read in the cycle of its own write-back", dut.wb_stream));
    end
    if (!dut.rst_local && dut.frac_we && dut.phase == 2'd0)
      fail($sformatf("stream %0d fraction written in the cycle the table is read", dut.frac_wa));
  end

  // ---------------------------------------------------------------------------
  // register access

  task automatic reg_access(input bit write, input logic [19:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(posedge clk);
    #1;
    reg_valid     = 1;
    reg_req.write = write;
    reg_req.addr  = addr;
    reg_req.wdata = wdata;
    @(posedge clk);
    #1;
    reg_valid = 0;
    while (!reg_resp_valid) begin
      @(posedge clk);
      #1;
    end
    rdata = reg_resp.rdata;
    error = reg_resp.error;
  endtask

  task automatic reg_write(logic [19:0] addr, logic [31:0] data, bit expect_error = 0);
    logic [31:0] rdata;
    logic error;
    reg_access(1, addr, data, rdata, error);
    if (error !== expect_error) fail($sformatf("write %h = %h: error %b, expected %b", addr, data, error, expect_error));
  endtask

  task automatic reg_read(logic [19:0] addr, output logic [31:0] data, input bit expect_error = 0);
    logic error;
    reg_access(0, addr, 32'd0, data, error);
    if (error !== expect_error) fail($sformatf("read %h: error %b, expected %b", addr, error, expect_error));
  endtask

  function automatic logic [19:0] stream_reg(int n, int offset);
    return STREAM_BASE + 20'(32 * n + offset);
  endfunction

  function automatic logic [19:0] state_reg(int n, int offset);
    return STATE_BASE + 20'(16 * n + offset);
  endfunction

  // slip window stub
  always @(posedge clk) begin
    slip_reg_resp_valid <= 0;
    if (slip_reg_valid) begin
      slip_reg_resp_valid <= 1;
      slip_reg_resp       <= '{rdata: {12'h511, slip_reg_req.addr}, error: 1'b0};
    end
  end

  // ---------------------------------------------------------------------------
  // descriptors in memory, returned out of order after a random delay

  logic [127:0] desc_store [int];
  logic [22:0]  pending_addr [$];
  logic [15:0]  pending_tag  [$];
  longint       pending_due  [$];
  int           fetches;
  int           fetch_count [1024];

  always @(posedge clk) begin
    desc_req_ready <= ($urandom_range(0, 9) < 8);
    if (desc_req_valid && desc_req_ready) begin
      pending_addr.push_back(desc_req_addr);
      pending_tag.push_back(desc_req_tag);
      pending_due.push_back(cycle + longint'($urandom_range(12, 70)));
      fetches++;
      fetch_count[desc_req_tag[9:0]]++;
    end
    if (desc_rsp_valid && desc_rsp_ready) desc_rsp_valid <= 0;
    if (!desc_rsp_valid || desc_rsp_ready) begin
      desc_rsp_valid <= 0;
      for (int i = 0; i < pending_due.size(); i++) begin
        if (pending_due[i] <= cycle && $urandom_range(0, 2) != 0) begin
          desc_rsp_valid <= 1;
          desc_rsp_tag   <= pending_tag[i];
          desc_rsp_data  <= desc_store.exists(int'(pending_addr[i])) ? desc_store[int'(pending_addr[i])] : 128'd0;
          pending_addr.delete(i);
          pending_tag.delete(i);
          pending_due.delete(i);
          break;
        end
      end
    end
    if (flush) begin
      pending_addr.delete();
      pending_tag.delete();
      pending_due.delete();
      desc_rsp_valid <= 0;
    end
  end

  // ---------------------------------------------------------------------------
  // streams and the reference

  typedef struct {
    int          port;
    int          first;
    int          count;        // descriptors in the set
    int          loops;
    longint unsigned start;
    int          frac;
    int          csum;
    int          seq_offset, time_offset, ip_offset;
    int          vlan;
    bit          profile_valid;
    int          profile;
    logic [23:0] frame_addr [8];
    int          length [8];
    logic [7:0]  flags [8];
    longint unsigned delay [8];
  } stream_t;

  stream_t     streams [MAX_STREAMS];
  bit          used [MAX_STREAMS];
  int          stream_id [MAX_STREAMS];
  logic [31:0] rate [4];
  logic [7:0]  map;

  ring_entry_t expected [MAX_STREAMS][$];

  // Wire length and offset moves of the rewrite, written out from the rule rather
  // than from the scheduler's bit tests.
  int rewrite_seen [string];
  string rewrite_cases [11] = '{"insert", "change", "remove", "short, no tag edit", "strip, bit 6 below 16 bytes",
                                "FCS kept, rewritten", "FCS kept, not padded", "padded after the edit", "above 2,047",
                                "offset 11 kept", "offset 12 moved"};

  function automatic void wire_rule(input int length, input logic [7:0] flags, input int vlan,
                                    input bit profile_valid, output int sent, output int d);
    bit long_enough = length >= 16;
    bit has_tag     = flags[FLAG_TAGGED] && long_enough;
    bit insert      = vlan == 1 && long_enough && !has_tag;
    bit change      = vlan == 1 && has_tag;
    bit remove      = vlan == 2 && has_tag;
    bit rewritten   = profile_valid || insert || change || remove;
    d = insert ? 4 : remove ? -4 : 0;
    if (flags[FLAG_KEEP_FCS] && !rewritten) sent = length;
    else sent = length + d < 60 ? 60 : length + d;
    if (insert) rewrite_seen["insert"]++;
    if (change) rewrite_seen["change"]++;
    if (remove) rewrite_seen["remove"]++;
    if (vlan != 0 && !long_enough) rewrite_seen["short, no tag edit"]++;
    if (vlan == 2 && flags[FLAG_TAGGED] && !long_enough) rewrite_seen["strip, bit 6 below 16 bytes"]++;
    if (flags[FLAG_KEEP_FCS] && rewritten) rewrite_seen["FCS kept, rewritten"]++;
    if (flags[FLAG_KEEP_FCS] && !rewritten && length < 60) rewrite_seen["FCS kept, not padded"]++;
    if (rewritten && length + d < 60) rewrite_seen["padded after the edit"]++;
    if (sent > 2047) rewrite_seen["above 2,047"]++;
  endfunction

  function automatic string entry_text(ring_entry_t e);
    return $sformatf("s=%0d seq=%0d L=%0d flags=%h W=%0d offsets %0d %0d %0d rewrite %0d/%0d/%0d",
                     e.sched_time, e.seq, e.length, e.flags, e.wire_length, e.stamp.seq_offset,
                     e.stamp.time_offset, e.stamp.ip_offset, e.rewrite.profile_valid, e.rewrite.profile,
                     e.rewrite.vlan_mode);
  endfunction

  function automatic logic [OFFSET_W-1:0] moved(int offset, int d);
    return OFFSET_W'(offset >= 12 ? offset + d : offset);
  endfunction

  function automatic logic [31:0] ctrl_value(int k, bit arm);
    return 32'(streams[k].port | (arm ? 16 : 0) | (streams[k].csum << 8) | (streams[k].vlan << 12)
               | (streams[k].profile << 16) | (int'(streams[k].profile_valid) << 23));
  endfunction

  function automatic void build_expected(int k, longint unsigned last_time);
    logic [79:0] acc;
    int          d = 0;
    int          loop = 0;
    logic [31:0] r = rate[map[2*streams[k].port +: 2]];
    int          sent, move;
    expected[k].delete();
    acc = {streams[k].start, 16'(streams[k].frac)};
    for (int i = 0; i < 5000; i++) begin
      ring_entry_t e;
      if (acc[79:16] > last_time) break;
      e.sched_time        = acc[79:16];
      e.stream            = 10'(stream_id[k]);
      e.frame_addr        = streams[k].frame_addr[d];
      e.length            = 11'(streams[k].length[d]);
      // the scheduler writes FINAL itself, whatever the descriptor holds
      e.flags             = streams[k].flags[d];
      e.flags[FLAG_FINAL] = streams[k].loops != 0 && loop == streams[k].loops - 1 && d == streams[k].count - 1;
      e.seq               = 32'(i);
      wire_rule(streams[k].length[d], streams[k].flags[d], streams[k].vlan, streams[k].profile_valid, sent, move);
      if (move != 0 && streams[k].seq_offset == 11) rewrite_seen["offset 11 kept"]++;
      if (move != 0 && streams[k].seq_offset == 12) rewrite_seen["offset 12 moved"]++;
      e.stamp.seq_offset  = moved(streams[k].seq_offset, move);
      e.stamp.time_offset = moved(streams[k].time_offset, move);
      e.stamp.ip_offset   = moved(streams[k].ip_offset, move);
      e.stamp.csum_kind   = csum_kind_e'(streams[k].csum);
      e.wire_length       = WIRE_W'(sent);
      e.rewrite           = '{profile_valid: streams[k].profile_valid, profile: PROFILE_W'(streams[k].profile),
                              vlan_mode: vlan_mode_e'(streams[k].vlan)};
      expected[k].push_back(e);
      acc = acc + 80'(streams[k].delay[d]) * 80'(r);
      d++;
      if (d == streams[k].count) begin
        d = 0;
        loop++;
        if (streams[k].loops != 0 && loop == streams[k].loops) break;
      end
    end
  endfunction

  function automatic void define_stream(int k, int id, int port, int first, int count, int loops,
                                        longint unsigned start, int frac, longint unsigned base_delay,
                                        bit spread = 1);
    used[k]      = 1;
    stream_id[k] = id;
    fetch_count[id] = 0;
    streams[k].port  = port;
    streams[k].first = first;
    streams[k].count = count;
    streams[k].loops = loops;
    streams[k].start = start;
    streams[k].frac  = frac;
    streams[k].csum  = (id % 3);
    streams[k].vlan          = (id / 3) % 3;
    streams[k].profile_valid = id % 5 < 2;
    streams[k].profile       = (id * 37) % 128;
    streams[k].seq_offset    = id % 4 == 0 ? 11 : id % 4 == 1 ? 12 : 42 + id;
    streams[k].time_offset   = id % 3 == 0 ? 15 : 50 + id;
    streams[k].ip_offset     = id % 2 == 0 ? 14 : 10;
    for (int i = 0; i < count; i++) begin
      logic [127:0] word = '0;
      int lengths [20] = '{0, 4, 15, 16, 17, 55, 56, 57, 59, 60, 62, 63, 64, 65, 100, 1514, 1518, 2043, 2046, 2047};
      streams[k].frame_addr[i] = 24'(id * 4096 + i * 200);
      streams[k].length[i]     = lengths[(id * 3 + i * 7) % 20];
      streams[k].flags[i]      = 8'((i == 0 ? 8 : 0) | (i == count - 1 ? 16 : 0) | (id & 3) | ((id & 4) != 0 ? 32 : 0)
                                    | ((id + 2 * i) % 3 == 0 ? 4 : 0) | (((id >> 2) ^ i) % 2 == 1 ? 64 : 0)
                                    | ((id + i) % 4 == 1 ? 128 : 0));
      streams[k].delay[i]      = base_delay + (spread ? longint'(i * 1373 + id * 17) : 0);
      word[23:0]  = streams[k].frame_addr[i];
      word[34:24] = 11'(streams[k].length[i]);
      word[42:35] = streams[k].flags[i];
      word[90:43] = 48'(streams[k].delay[i]);
      desc_store[first + i] = word;
    end
  endfunction

  task automatic program_stream(int k, bit arm);
    int n = stream_id[k];
    logic [19:0] base = stream_reg(n, 0);
    reg_write(base + 4,  32'(streams[k].first));
    reg_write(base + 8,  32'(streams[k].loops));
    reg_write(base + 12, 32'(streams[k].frac));
    reg_write(base + 16, streams[k].start[31:0]);
    reg_write(base + 20, streams[k].start[63:32]);
    reg_write(base + 24, 32'(streams[k].seq_offset | (streams[k].time_offset << 16)));
    reg_write(base + 28, 32'(streams[k].ip_offset));
    reg_write(base + 0,  ctrl_value(k, arm));
  endtask

  // ---------------------------------------------------------------------------
  // ring and watermark monitors

  ring_entry_t got [NUM_PORTS][$];
  logic [TIME_W-1:0] last_wm [NUM_PORTS];
  bit          writes_forbidden;

  // End markers, each with the number of entries written to its ring before it.
  // Only a stop-all may write them while writes are forbidden, one per port.
  ring_entry_t markers [NUM_PORTS][$];
  int          marker_place [NUM_PORTS][$];
  bit          port_markers_allowed = 0;
  int          ring_stall_port;
  int          ring_block_port = -1;

  // Entries written and not yet reported, as the slip loop counts them. Reports
  // come back at random while report_hold is clear.
  int          outstanding [NUM_PORTS];
  bit          report_hold = 0;

  always_comb for (int p = 0; p < NUM_PORTS; p++) ring_idle[p] = outstanding[p] == 0;

  // Ring model: entries are freed at random, and the link state, epoch and freed
  // pointer reach the scheduler through two stages, as from tx_ring. A restart
  // takes the link down, empties the ring and starts a new epoch, and can then
  // send reports of the old epoch with a freed pointer far ahead.
  int                  ring_level [NUM_PORTS];
  logic                model_up [NUM_PORTS];
  logic                model_epoch [NUM_PORTS];
  logic [RING_PTR_W:0] model_freed [NUM_PORTS];
  int                  stale_cycles [NUM_PORTS];
  logic [RING_PTR_W+2:0] status_stage [NUM_PORTS][2];
  logic                ring_accept [NUM_PORTS];
  logic [RING_PTR_W:0] model_written [NUM_PORTS];

  initial begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      ring_level[p]    = 0;
      model_written[p] = '0;
      model_up[p]      = 1'b1;
      model_epoch[p]   = 1'b0;
      model_freed[p]   = '0;
      stale_cycles[p]  = 0;
    end
  end

  always @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (flush) outstanding[p] <= 0;
      else outstanding[p] <= outstanding[p] + int'(ring_accept[p])
                            - int'(!report_hold && outstanding[p] > 0 && $urandom_range(0, 3) == 0);
    end
  end

  // The scheduler's outputs hold their power-up values until its local reset
  // copy acts at the first edge, so nothing it sends is taken while rst is high.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++)
      ring_accept[p] = !rst && ring_wr_valid[p] && model_up[p] && ring_wr_epoch[p] == model_epoch[p];
  end

  always @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (ring_level[p] > 0 && ((p == ring_stall_port) ? ($urandom_range(0, 9) == 0) : ($urandom_range(0, 9) < 9))) begin
        ring_level[p]  -= 1;
        model_freed[p] += 1'b1;
      end

      if (ring_accept[p]) begin
        automatic bit marker = ring_wr_entry[p].flags[FLAG_FINAL] && !ring_wr_entry[p].flags[FLAG_LAST];
        model_written[p] += 1'b1;
        if (marker) begin
          markers[p].push_back(ring_wr_entry[p]);
          marker_place[p].push_back(got[p].size());
        end else begin
          got[p].push_back(ring_wr_entry[p]);
        end
        ring_level[p] += 1;
        if (ring_level[p] > RING_DEPTH - 1) fail($sformatf("port %0d ring holds %0d entries", p, ring_level[p]));
        if (writes_forbidden && !(marker && port_markers_allowed && ring_wr_entry[p].flags == MARKER_PORT))
          fail($sformatf("port %0d ring write during flush or after stop", p));
        if (ring_wr_entry[p].sched_time < last_wm[p] && lost_due[p] == 0)
          fail($sformatf("port %0d entry s=%0d below watermark %0d", p, ring_wr_entry[p].sched_time, last_wm[p]));
      end else if (ring_wr_valid[p] && !rst) begin
        fail($sformatf("port %0d ring write while the link is down or from another epoch", p));
      end

      // the scheduler must never count frees beyond the real ones of its session
      if (!rst && dut.ring_wr_up[p] && dut.session_epoch[p] == model_epoch[p]
          && (RING_PTR_W+1)'(model_freed[p] - dut.freed[p]) >= (RING_PTR_W+1)'(RING_DEPTH))
        fail($sformatf("port %0d counts freed %0d, the ring has freed %0d", p, dut.freed[p], model_freed[p]));

      // A blocked ring reports a freed pointer 511 entries behind its writes, so
      // the scheduler sees no room, which is as far behind as a full ring can lag.
      status_stage[p][0] <= stale_cycles[p] > 0    ? {1'b1, !model_epoch[p], model_freed[p] + 10'd300} :
                            p == ring_block_port ? {model_up[p], model_epoch[p], model_written[p] - 10'd511} :
                                                   {model_up[p], model_epoch[p], model_freed[p]};
      status_stage[p][1] <= status_stage[p][0];
      if (stale_cycles[p] > 0) stale_cycles[p] -= 1;

      // what leaves for the ring must be what the scheduler's own decisions read
      if (!rst && ring_wr_valid[p] != dut.ring_sending[p])
        fail($sformatf("port %0d ring valid %0d, its decision copy %0d", p, ring_wr_valid[p], dut.ring_sending[p]));
      if (!rst && dut.ring_wr_up[p] && ring_wr_epoch[p] != dut.session_epoch[p])
        fail($sformatf("port %0d ring epoch %0d, session epoch %0d", p, ring_wr_epoch[p], dut.session_epoch[p]));
      if (!rst && wm_valid[p] && wm_value[p] != dut.wm_candidate)
        fail($sformatf("port %0d watermark %0d sent, %0d compared", p, wm_value[p], dut.wm_candidate));

      if (!rst && wm_valid[p]) begin
        if (wm_value[p] < last_wm[p]) fail($sformatf("port %0d watermark went back", p));
        if (wm_value[p] > now_ns + LOOKAHEAD_NS) fail($sformatf("port %0d watermark beyond now + H", p));
        last_wm[p] <= wm_value[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) {ring_up[p], ring_epoch[p], ring_freed[p]} = status_stage[p][1];
  end

  task automatic ring_restart(input int port, input bit stale);
    model_up[port] = 1'b0;
    repeat (40) @(posedge clk);
    ring_level[port]    = 0;
    model_freed[port]   = '0;
    model_written[port] = '0;
    model_epoch[port] = !model_epoch[port];
    model_up[port]    = 1'b1;
    if (stale) begin
      repeat (8) @(posedge clk);
      stale_cycles[port] = 30;
    end
  endtask

  // Ends lost with a ring clear, handed over one at a time as the slip loop's walk
  // does, each after a random wait. The walk is busy from lost_walk on until every
  // end has been taken. Each end taken must be the next marker of its port, and
  // no entry and no stop-all marker of the port may be written meanwhile.
  lost_end_t lost_queue [NUM_PORTS][$];
  lost_end_t lost_written [NUM_PORTS][$];
  bit        lost_walk [NUM_PORTS];
  bit        lost_eager [NUM_PORTS];
  int        lost_due [NUM_PORTS];
  int        busy_age [NUM_PORTS];
  int        lost_checked = 0;

  initial
    for (int p = 0; p < NUM_PORTS; p++) begin
      lost_valid[p] = 1'b0;
      lost_end[p]   = '0;
      lost_walk[p]  = 1'b0;
      lost_eager[p] = 1'b0;
      lost_due[p]   = 0;
      busy_age[p]   = 0;
    end

  always_comb for (int p = 0; p < NUM_PORTS; p++) lost_busy[p] = lost_walk[p] || lost_valid[p];

  // The marker of a lost end follows its hand-over by one cycle. lost_due counts
  // the markers on their way for the watermark check, which they are exempt from.
  // A write decided before the walk began may still follow it for a few cycles.
  always @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      automatic bit lost_arrives = ring_accept[p] && lost_written[p].size() != 0;
      lost_due[p] <= lost_due[p] + int'(lost_valid[p] && lost_taken[p]) - int'(lost_arrives);
      busy_age[p] <= lost_busy[p] ? busy_age[p] + 1 : 0;
      if (lost_arrives) begin
        automatic lost_end_t want = lost_written[p].pop_front();
        lost_checked++;
        if (ring_wr_entry[p].flags != (want.all ? MARKER_PORT : want.joins ? MARKER_JOIN : MARKER_STREAM)
            || ring_wr_entry[p].stream != want.stream
            || ring_wr_entry[p].sched_time != want.sched_time || ring_wr_entry[p].length != 0
            || ring_wr_entry[p].frame_addr != 0)
          fail($sformatf("port %0d lost item of stream %0d at s=%0d (all %0d, join %0d) written as %s, stream %0d", p,
                         want.stream, want.sched_time, want.all, want.joins, entry_text(ring_wr_entry[p]),
                         ring_wr_entry[p].stream));
      end else if (ring_accept[p] && busy_age[p] >= 8) begin
        fail($sformatf("port %0d writes %s before its lost ends", p, entry_text(ring_wr_entry[p])));
      end

      if (lost_taken[p] && !lost_valid[p]) fail($sformatf("port %0d takes a lost end while none is offered", p));
      if (lost_valid[p] && lost_taken[p]) begin
        lost_written[p].push_back(lost_end[p]);
        if (lost_eager[p] && lost_queue[p].size() != 0) lost_end[p] <= lost_queue[p].pop_front();
        else lost_valid[p] <= 1'b0;
      end else if (!lost_valid[p] && lost_walk[p] && lost_queue[p].size() != 0
                   && (lost_eager[p] || $urandom_range(0, 7) == 0)) begin
        lost_valid[p] <= 1'b1;
        lost_end[p]   <= lost_queue[p].pop_front();
      end
    end
  end

  task automatic hand_over(input int port, input lost_end_t ends [$]);
    logic [31:0] status;
    lost_walk[port] = 1'b1;
    repeat ($urandom_range(400, 800)) @(posedge clk);
    reg_read(STATUS, status);
    if (!status[3] || !status[4]) fail($sformatf("SCHED_STATUS %h while port %0d's lost ends wait", status, port));
    foreach (ends[i]) lost_queue[port].push_back(ends[i]);
    while (lost_queue[port].size() != 0 || lost_valid[port] || lost_written[port].size() != 0) @(posedge clk);
    repeat ($urandom_range(1, 40)) @(posedge clk);
    lost_walk[port] = 1'b0;
  endtask

  // Ends offered back to back, as the walk offers the ends of adjacent lost
  // entries, on the ports in the mask at once. The markers must take at most
  // one slot each and two slots each of one port.
  task automatic time_hand_over(input logic [NUM_PORTS-1:0] mask, input int count);
    longint start;
    int     cycles, total;
    for (int p = 0; p < NUM_PORTS; p++) if (mask[p]) begin
      lost_eager[p] = 1'b1;
      lost_walk[p]  = 1'b1;
    end
    repeat (20) @(posedge clk);
    start = cycle;
    for (int p = 0; p < NUM_PORTS; p++) if (mask[p])
      for (int i = 0; i < count; i++)
        lost_queue[p].push_back('{stream: 10'(100 + i / 2), all: 1'b0, joins: i % 2 == 0, sched_time: 64'(i)});
    for (int p = 0; p < NUM_PORTS; p++)
      while (lost_queue[p].size() != 0 || lost_valid[p] || lost_written[p].size() != 0) @(posedge clk);
    cycles = int'(cycle - start);
    total  = count * $countones(mask);
    $display("lost ends back to back: %0d on %0d ports written in %0d sched cycles", total, $countones(mask), cycles);
    if (cycles > 4 * (total + count) + 16)
      fail($sformatf("%0d lost ends on %0d ports took %0d sched cycles, more than 4 x (%0d + %0d) + 16", total,
                     $countones(mask), cycles, total, count));
    for (int p = 0; p < NUM_PORTS; p++) begin
      lost_eager[p] = 1'b0;
      lost_walk[p]  = 1'b0;
    end
  endtask

  // Every port's departures must come in key order, each stream's own ones must
  // be the head of its reference list, and no stream may lag behind its port.
  task automatic check_ports(string where, bit [MAX_STREAMS-1:0] stopped, bit exact_end);
    for (int p = 0; p < NUM_PORTS; p++) begin
      int taken [MAX_STREAMS];
      logic [TIME_W+STREAM_W-1:0] last_key = '0;
      for (int k = 0; k < MAX_STREAMS; k++) taken[k] = 0;
      foreach (got[p][i]) begin
        automatic ring_entry_t e = got[p][i];
        automatic logic [TIME_W+STREAM_W-1:0] key = {e.sched_time, e.stream};
        automatic int k = -1;
        for (int j = 0; j < MAX_STREAMS; j++) if (used[j] && stream_id[j] == int'(e.stream) && streams[j].port == p) k = j;
        if (i > 0 && key <= last_key) fail($sformatf("%s: port %0d out of order at %0d (s=%0d stream %0d)", where, p, i, e.sched_time, e.stream));
        last_key = key;
        if (k < 0) begin
          fail($sformatf("%s: port %0d unknown stream %0d", where, p, e.stream));
        end else if (taken[k] >= expected[k].size()) begin
          fail($sformatf("%s: port %0d stream %0d has more departures than expected", where, p, e.stream));
        end else begin
          if (e !== expected[k][taken[k]])
            fail($sformatf("%s: port %0d stream %0d departure %0d got %s, expected %s", where, p, e.stream, taken[k],
                           entry_text(e), entry_text(expected[k][taken[k]])));
          taken[k]++;
        end
      end
      for (int k = 0; k < MAX_STREAMS; k++) begin
        if (!used[k] || streams[k].port != p || stopped[k]) continue;
        if (taken[k] < expected[k].size() && got[p].size() > 0
            && {expected[k][taken[k]].sched_time, 10'(stream_id[k])} < last_key)
          fail($sformatf("%s: stream %0d skipped departure %0d (s=%0d)", where, stream_id[k], taken[k], expected[k][taken[k]].sched_time));
        if (streams[k].count <= 2 && fetch_count[stream_id[k]] != 2)
          fail($sformatf("%s: stream %0d with a set of %0d took %0d fetches", where, stream_id[k], streams[k].count, fetch_count[stream_id[k]]));
        if (exact_end && streams[k].loops != 0 && taken[k] != expected[k].size())
          fail($sformatf("%s: stream %0d finished with %0d of %0d departures", where, stream_id[k], taken[k], expected[k].size()));
      end
      $display("%s: port %0d, %0d departures", where, p, got[p].size());
    end
  endtask

  // stop limits as the scheduler records them
  longint unsigned stop_limit [1024];

  always @(posedge clk)
    if (!rst && dut.stop_we) stop_limit[dut.wb_stream] = dut.wb_stop_limit;

  // A stopped stream must have sent exactly its entries up to the stop limit.
  task automatic check_stopped(string where, int k);
    int n = stream_id[k];
    int sent = 0;
    int port = streams[k].port;
    build_expected(k, stop_limit[n]);
    foreach (got[port][i]) if (int'(got[port][i].stream) == n) sent++;
    if (sent != expected[k].size())
      fail($sformatf("%s: stream %0d sent %0d entries, %0d lie at or below its stop limit %0d",
                     where, n, sent, expected[k].size(), stop_limit[n]));
    check_stream_marker(where, port, n, sent, stop_limit[n]);
  endtask

  // The removal of a stopped stream writes one marker, behind every entry of the
  // stream, with the s of its first entry above the limit and no sequence number.
  task automatic check_stream_marker(string where, int port, int n, int sent, longint unsigned limit);
    int found = 0;
    int last = -1;
    foreach (got[port][i]) if (int'(got[port][i].stream) == n) last = i;
    foreach (markers[port][i]) begin
      if (int'(markers[port][i].stream) != n || markers[port][i].flags != MARKER_STREAM) continue;
      found++;
      if (marker_place[port][i] <= last)
        fail($sformatf("%s: marker of stream %0d written before its entry %0d", where, n, last));
      if (markers[port][i].sched_time <= limit)
        fail($sformatf("%s: marker of stream %0d at s=%0d, not above its stop limit %0d", where, n,
                       markers[port][i].sched_time, limit));
      if (markers[port][i].seq != 32'(sent) || markers[port][i].length != 0 || markers[port][i].frame_addr != 0)
        fail($sformatf("%s: marker of stream %0d is %s", where, n, entry_text(markers[port][i])));
    end
    if (found != 1) fail($sformatf("%s: stream %0d has %0d markers, expected 1", where, n, found));
  endtask

  // A stop-all writes one port marker into every ring, behind every entry.
  task automatic check_port_markers(string where);
    for (int p = 0; p < NUM_PORTS; p++) begin
      int found = 0;
      foreach (markers[p][i]) begin
        if (markers[p][i].flags != MARKER_PORT) continue;
        found++;
        if (marker_place[p][i] != got[p].size() || markers[p][i].stream != 0 || markers[p][i].length != 0)
          fail($sformatf("%s: port %0d marker %s after %0d of %0d entries", where, p, entry_text(markers[p][i]),
                         marker_place[p][i], got[p].size()));
      end
      if (found != 1) fail($sformatf("%s: port %0d has %0d port markers, expected 1", where, p, found));
    end
  endtask

  // go starts as the top-level testbench sees them, with the limit each was judged at
  longint unsigned go_limits [$];
  bit              go_active_q = 0;

  always @(posedge clk) begin
    go_active_q <= dut.go_active;
    if (!rst && dut.go_active && !go_active_q) go_limits.push_back(dut.go_limit);
  end

  task automatic wait_ns(longint unsigned ns);
    longint unsigned target = now_ns + ns;
    while (now_ns < target) @(posedge clk);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    do reg_read(STATUS, status); while (status[2:1] != 0);
  endtask

  // The sweeps of a stop-all and a flush rewrite every state word, which holds the
  // VLAN mode, and must leave CTRL as it was apart from bit 4.
  task automatic check_ctrl_kept(string where, int first, int last);
    logic [31:0] data;
    for (int k = first; k <= last; k++) begin
      if (!used[k]) continue;
      reg_read(stream_reg(stream_id[k], 0), data);
      if (data != ctrl_value(k, 0))
        fail($sformatf("%s: stream %0d CTRL %h, expected %h", where, stream_id[k], data, ctrl_value(k, 0)));
    end
  endtask

  // IMAGE_FORMAT and the CTRL writes that it and VLAN mode 3 refuse. Stream 60 is
  // never released: it is armed and disarmed again before the first GO.
  task automatic check_rewrite_registers();
    logic [19:0] ctrl = stream_reg(60, 0);
    logic [31:0] data;

    reg_read(IMAGE_FORMAT, data);
    if (data != 32'd1) fail($sformatf("IMAGE_FORMAT reset value %h", data));
    reg_write(ctrl, 32'h0000_1001, 1);
    reg_write(ctrl, 32'h0000_2001, 1);
    reg_write(ctrl, 32'h0000_3001, 1);
    reg_write(ctrl, 32'h0080_0001, 1);
    reg_write(ctrl, 32'h0045_0202);
    reg_read(ctrl, data);
    if (data != 32'h0045_0202) fail($sformatf("stream 60 CTRL %h with a profile number only, expected 00450202", data));

    reg_write(IMAGE_FORMAT, 32'hFFFF_FF02);
    reg_read(IMAGE_FORMAT, data);
    if (data != 32'd2) fail($sformatf("IMAGE_FORMAT %h, expected 2", data));
    reg_write(ctrl, 32'h00FF_3103, 1);
    reg_read(ctrl, data);
    if (data != 32'h0045_0202) fail($sformatf("stream 60 CTRL %h after a refused write", data));
    reg_write(ctrl, 32'hFFFF_EDED);
    reg_read(ctrl, data);
    if (data != 32'h00FF_2101) fail($sformatf("stream 60 CTRL %h, expected 00FF2101", data));
    reg_write(ctrl, 32'h0000_2000);
    reg_read(ctrl, data);
    if (data != 32'h0000_2000) fail($sformatf("stream 60 CTRL %h, expected 00002000", data));

    // armed: locked, a disarm that names mode 3 is refused, a plain one is taken
    reg_write(ctrl, 32'h0081_1012);
    reg_read(STATUS, data);
    if (!data[4]) fail("SCHED_STATUS bit 4 clear with stream 60 armed");
    reg_write(IMAGE_FORMAT, 32'd1, 1);
    reg_read(IMAGE_FORMAT, data);
    if (data != 32'd2) fail($sformatf("IMAGE_FORMAT %h after a write while locked", data));
    reg_write(ctrl, 32'h0081_3002, 1);
    reg_read(ctrl, data);
    if (data != 32'h0081_1012) fail($sformatf("stream 60 CTRL %h, expected 00811012", data));
    reg_write(ctrl, 32'h0000_2000);
    reg_read(ctrl, data);
    if (data != 32'h0000_2000) fail($sformatf("stream 60 CTRL %h after its disarm", data));
    do reg_read(STATUS, data); while (data[4]);

    // an older image keeps refusing, and the stored choice stays readable
    reg_write(IMAGE_FORMAT, 32'd1);
    reg_write(ctrl, 32'h0000_1000, 1);
    reg_write(ctrl, 32'h0000_0000);
    reg_write(IMAGE_FORMAT, 32'd2);
  endtask

  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] data;
    logic [31:0] waits_after_fill;
    longint unsigned go_time, late_start;
    bit [MAX_STREAMS-1:0] stopped;
    int written_at_stop;

    stopped = '0;
    rst = 1;
    flush = 0;
    time_valid = 1;
    reg_valid = 0;
    reg_req = '0;
    writes_forbidden = 0;
    ring_stall_port = 3;
    for (int p = 0; p < NUM_PORTS; p++) last_wm[p] = '0;
    rate[0] = 32'h0001_0000;
    rate[1] = 32'h0001_8000;
    rate[2] = 32'h0000_B333;
    rate[3] = 32'h0002_0001;
    map     = 8'b11_10_01_00;

    repeat (5) @(posedge clk);
    rst = 0;
    wait_idle();

    // identity and forwarding
    reg_read(GROUP_MAP, data);
    if (data != 32'h0000_00E4) fail($sformatf("GROUP_MAP reset value %h", data));
    reg_read(20'h10120, data);
    if (data != 32'h5111_0120) fail($sformatf("slip window read %h", data));
    reg_read(20'h12000, data, 1);
    reg_write(STATUS, 32'd1, 1);
    reg_read(state_reg(0, 12), data, 1);

    for (int g = 0; g < 4; g++) reg_write(RATE + 20'(4 * g), rate[g]);
    reg_write(GROUP_MAP, {24'd0, map});

    check_rewrite_registers();

    // first run
    go_time = now_ns;
    define_stream(0, 3,   0, 100, 3, 0, go_time + 150_000, 0,      5_000);
    define_stream(1, 17,  0, 200, 1, 0, go_time + 151_500, 'h8000, 3_000);
    define_stream(2, 40,  1, 300, 5, 2, go_time + 160_000, 'h1234, 9_000);
    define_stream(3, 41,  1, 400, 2, 3, go_time + 160_000, 'h1234, 11_000);
    define_stream(4, 600, 2, 500, 4, 0, go_time + 170_000, 0,      6_000);
    define_stream(5, 601, 2, 600, 1, 0, go_time + 170_000, 0,      6_000);
    define_stream(6, 900, 3, 700, 2, 0, go_time + 80_000,  0,      4_000);
    define_stream(7, 1023, 3, 800, 3, 1, go_time + 180_000, 'hFFFF, 7_000);
    for (int k = 0; k < 8; k++) program_stream(k, 1);
    for (int k = 0; k < 8; k++) begin
      reg_read(stream_reg(stream_id[k], 0), data);
      if (data != ctrl_value(k, 1)) fail($sformatf("stream %0d CTRL readback %h, expected %h", stream_id[k], data, ctrl_value(k, 1)));
    end
    reg_write(IMAGE_FORMAT, 32'd3, 1);
    reg_read(IMAGE_FORMAT, data);
    if (data != 32'd2) fail($sformatf("IMAGE_FORMAT %h after a write while armed", data));

    // a stream entry is refused while armed
    reg_write(stream_reg(3, 8), 32'd7, 1);
    if (!config_locked) fail("configuration unlocked with armed streams");

    go_limits.delete();
    reg_write(GO, 32'd1);

    // Streams armed during the sweep wait for a second GO, which is taken and
    // judged when its own sweep starts. Streams 2 (behind the sweep) and 1000
    // (ahead of it) start after the first go's limit, and stream 12 after the
    // limit at the second GO write, but all three before the limit at the end of
    // the first sweep, so all three are refused. Stream 5 starts later and plays.
    late_start = now_ns + LOOKAHEAD_NS + 200;
    define_stream(8, 12,   2, 900, 3, 2, now_ns + LOOKAHEAD_NS + 10_000, 'h0100, 5_500);
    define_stream(11, 5,   0, 970, 3, 1, go_time + LOOKAHEAD_NS + 70_000, 0, 2_500);
    define_stream(9, 2,    0, 950, 2, 1, late_start, 0, 4_000);
    define_stream(10, 1000, 2, 960, 2, 1, late_start, 0, 4_000);
    for (int k = 8; k < 12; k++) program_stream(k, 1);
    if (!dut.go_active || dut.go_index <= 2 || dut.go_index >= 1000)
      fail($sformatf("late arms done at sweep index %0d, the case tests nothing", dut.go_index));
    if (now_ns + LOOKAHEAD_NS + 100 >= streams[8].start)
      fail("stream 12 starts before the limit at the second GO write, the case tests nothing");
    reg_write(GO, 32'd1);

    // a third GO while the second waits
    reg_write(GO, 32'd1, 1);
    wait_idle();
    if (go_limits.size() != 2) fail($sformatf("%0d gos started, expected 2", go_limits.size()));
    else if (go_limits[1] < go_limits[0] + 48_000) fail($sformatf("second go judged %0d ns after the first, before the first sweep ended",
                                                                 go_limits[1] - go_limits[0]));
    reg_read(REFUSED, data);
    if (data != 4) fail($sformatf("REFUSED = %0d, expected 4", data));
    reg_read(state_reg(900, 0), data);
    if (data != 32'd4) fail($sformatf("stream 900 STATE %h, expected refused", data));
    reg_read(state_reg(1000, 0), data);
    if (data != 32'd4) fail($sformatf("stream 1000 STATE %h, expected refused", data));
    reg_read(state_reg(2, 0), data);
    if (data != 32'd4) fail($sformatf("stream 2 STATE %h, expected refused", data));
    reg_read(state_reg(3, 0), data);
    if (data != 32'd1) fail($sformatf("stream 3 STATE %h, expected active", data));
    reg_read(state_reg(12, 0), data);
    if (data != 32'd4) fail($sformatf("stream 12 STATE %h, expected refused", data));
    reg_read(state_reg(5, 0), data);
    if (data != 32'd1) fail($sformatf("stream 5 STATE %h, expected active", data));
    used[6]  = 0;
    used[8]  = 0;
    used[9]  = 0;
    used[10] = 0;

    // refused while streams are active
    reg_write(GROUP_MAP, 32'h0000_00E4, 1);
    reg_write(RATE + 20'd4, 32'h0001_0000, 1);
    reg_write(stream_reg(3, 8), 32'd7, 1);
    reg_write(stream_reg(3, 0), 32'h0000_0010, 1);

    wait_ns(250_000);
    reg_read(DESC_WAITS, waits_after_fill);
    $display("descriptor waits during the first fill: %0d", waits_after_fill);
    wait_ns(650_000);
    for (int k = 0; k < 12; k++) if (used[k]) build_expected(k, 64'hFFFF_FFFF_FFFF_FFFF);
    check_ports("run", stopped, 0);

    // the looped streams are done
    reg_read(state_reg(40, 0), data);
    if (data != 32'd2) fail($sformatf("stream 40 STATE %h, expected finished", data));
    reg_read(state_reg(41, 4), data);
    if (data != 32'd6) fail($sformatf("stream 41 SEQ %0d, expected 6", data));
    reg_read(state_reg(3, 8), data);
    if (data != 32'd0) fail($sformatf("stream 3 LOOPS_LEFT %0d", data));
    reg_read(DESC_WAITS, data);
    if (data != waits_after_fill) fail($sformatf("descriptor waits rose in steady state, %0d to %0d", waits_after_fill, data));

    // stop one stream while stream 3 plays on in the same port, and stop it again
    stop_limit[17] = 0;
    reg_write(stream_reg(17, 0), 32'd0);
    stopped[1] = 1;
    if (stop_limit[17] == 0) fail("stop of stream 17 recorded no limit");
    begin
      automatic longint unsigned first_limit = stop_limit[17];
      wait_ns(5_000);
      reg_write(stream_reg(17, 0), 32'd0);
      if (stop_limit[17] != first_limit) fail("a second stop moved the stop limit");
    end
    reg_read(stream_reg(17, 0), data);
    if (data != 32'd0) fail($sformatf("stream 17 CTRL %h after stop", data));
    wait_ns(120_000);
    reg_read(state_reg(17, 0), data);
    if (data != 32'd0) fail($sformatf("stream 17 STATE %h after stop", data));
    check_ports("stop one", stopped, 0);
    check_stopped("stop one", 1);
    reg_read(state_reg(17, 4), data);
    if (data != 32'(expected[1].size())) fail($sformatf("stream 17 SEQ %0d, expected %0d", data, expected[1].size()));

    // Stop all while the lost ends of port 2 are still walked. Its port marker
    // waits for the walk and follows the lost end.
    lost_walk[2] = 1'b1;
    port_markers_allowed = 1;
    reg_write(GO, 32'd2);
    wait_idle();
    repeat (4) @(posedge clk);
    writes_forbidden = 1;
    wait_ns(50_000);
    writes_forbidden = 0;
    port_markers_allowed = 0;
    if (markers[2].size() != 0) fail("stop all: port 2 took a marker while its lost ends were walked");
    begin
      lost_end_t ends [$];
      ends.push_back('{stream: 10'd601, all: 1'b0, joins: 1'b0, sched_time: now_ns - 7_000});
      hand_over(2, ends);
    end
    wait_ns(2_000);
    if (markers[2].size() != 2 || markers[2][0].flags != MARKER_STREAM || markers[2][1].flags != MARKER_PORT)
      fail($sformatf("stop all: port 2 has %0d markers, expected the lost end and then its port marker",
                     markers[2].size()));
    check_port_markers("stop all");

    // A second stop-all writes each port's next port marker with the number one on.
    reg_write(GO, 32'd2);
    wait_idle();
    wait_ns(2_000);
    for (int p = 0; p < NUM_PORTS; p++) begin
      automatic int last = markers[p].size() - 1;
      if (last < 0 || markers[p][last].flags != MARKER_PORT || markers[p][last].stream != STREAM_W'(1))
        fail($sformatf("second stop all: port %0d last marker %s, expected a port marker numbered 1", p,
                       last < 0 ? "none" : entry_text(markers[p][last])));
    end
    time_hand_over(4'b0001, 60);
    time_hand_over(4'b1111, 40);
    reg_read(STATUS, data);
    if (data[0] != 0) fail("streams still active after stop all");
    // stream 17 (k = 1) took a plain CTRL write once its stop had ended it
    check_ctrl_kept("stop all", 2, 11);
    stopped = '1;
    check_ports("stop all", stopped, 0);

    // With no stream left, entries not yet reported keep the configuration locked.
    report_hold = 1;
    outstanding[2] = outstanding[2] + 1;
    wait_ns(1_000);
    reg_read(STATUS, data);
    if (data[4:3] != 2'b11) fail($sformatf("SCHED_STATUS %h with an entry in flight", data));
    reg_write(GROUP_MAP, 32'h0000_001B, 1);
    reg_write(RATE + 20'd8, 32'h0001_0000, 1);
    reg_read(GROUP_MAP, data);
    if (data != {24'd0, map}) fail($sformatf("refused GROUP_MAP write changed it to %h", data));
    report_hold = 0;
    do reg_read(STATUS, data); while (data[4]);
    if (data[3] || !(&ring_idle)) fail($sformatf("SCHED_STATUS %h while entries are in flight", data));
    reg_write(GROUP_MAP, {24'd0, map});
    reg_write(RATE + 20'd8, rate[2]);

    // A tx reset on every ring, with reports of the old epoch still arriving
    // after the new session has started.
    for (int p = 0; p < NUM_PORTS; p++) ring_restart(p, 1);
    repeat (60) @(posedge clk);

    // second run on clean heaps, then flush in the middle of it
    for (int p = 0; p < NUM_PORTS; p++) begin
      got[p].delete();
      markers[p].delete();
      marker_place[p].delete();
    end
    for (int k = 0; k < MAX_STREAMS; k++) used[k] = 0;
    stopped = '0;
    ring_stall_port = 0;
    go_time = now_ns;
    define_stream(8,  3,   1, 1000, 3, 0, go_time + 120_000, 'h4000, 2_500);
    define_stream(9,  5,   1, 1100, 2, 4, go_time + 120_000, 'h4000, 2_500);
    define_stream(10, 6,   2, 1200, 1, 0, go_time + 130_001, 0,        1_999);
    define_stream(11, 900, 3, 1300, 6, 2, go_time + 125_000, 'h0001, 3_100);
    // Mode strip and a 4-byte frame with bit 6, in a set of three, so the frame
    // comes from both descriptor slots in turn.
    define_stream(12, 7,   0, 1400, 3, 0, go_time + 122_000, 0,        2_700);
    for (int k = 8; k < 13; k++) program_stream(k, 1);
    reg_write(GO, 32'd1);
    wait_idle();

    // Ends and joins that a ring clear lost on port 1 are written as markers
    // before its next entry, each with its own stream and s, a port marker
    // among them, and a join behind an end of its stream.
    wait_ns(100_000);
    begin
      lost_end_t ends [$];
      ends.push_back('{stream: 10'd3, all: 1'b0, joins: 1'b0, sched_time: now_ns - 5_000});
      ends.push_back('{stream: 10'd0, all: 1'b1, joins: 1'b0, sched_time: now_ns - 4_000});
      ends.push_back('{stream: 10'd3, all: 1'b0, joins: 1'b1, sched_time: now_ns - 3_000});
      ends.push_back('{stream: 10'd6, all: 1'b0, joins: 1'b1, sched_time: now_ns - 1_000});
      ends.push_back('{stream: 10'd5, all: 1'b0, joins: 1'b0, sched_time: now_ns + 20_000});
      hand_over(1, ends);
    end
    wait_ns(200_000);
    for (int k = 8; k < 13; k++) build_expected(k, 64'hFFFF_FFFF_FFFF_FFFF);
    check_ports("second run", stopped, 0);
    if (lost_checked != 226) fail($sformatf("%0d lost items written, expected 226", lost_checked));

    @(posedge clk);
    #1 flush = 1;
    repeat (2) @(posedge clk);
    writes_forbidden = 1;
    repeat (200) @(posedge clk);
    #1 flush = 0;
    wait_idle();
    writes_forbidden = 0;
    reg_read(STATUS, data);
    if (data[0] != 0) fail("streams still active after flush");
    check_ctrl_kept("flush", 8, 12);

    // third run after the flush
    for (int p = 0; p < NUM_PORTS; p++) begin
      got[p].delete();
      markers[p].delete();
      marker_place[p].delete();
    end
    for (int k = 0; k < MAX_STREAMS; k++) used[k] = 0;
    ring_stall_port = -1;
    go_time = now_ns;
    define_stream(0, 3,  0, 2000, 4, 3, go_time + 135_000, 0, 1_000);
    define_stream(1, 4,  0, 2100, 4, 3, go_time + 135_000, 0, 1_000);
    define_stream(2, 77, 3, 2200, 2, 0, go_time + 140_000, 'h7FFF, 800);
    // a run of neighbours on one port with equal times, so inserts meet in the pipeline
    for (int k = 3; k < 13; k++) define_stream(k, 17 + k, 1, 2300 + 8 * k, 1, 0, go_time + 137_000, 0, 2_000, 0);
    for (int k = 0; k < 13; k++) program_stream(k, 1);
    reg_write(GO, 32'd1);
    wait_idle();
    wait_ns(120_000);

    // Stream 77 is stopped while its ring takes nothing, so its entries up to the
    // stop limit are popped after the stop and must still be written.
    ring_block_port = 3;
    wait_ns(20_000);
    // A stop ignores the bits that would refuse a stored CTRL value.
    reg_write(stream_reg(77, 0), 32'h0080_3003);
    written_at_stop = got[3].size();
    stopped[2] = 1;
    wait_ns(10_000);
    ring_block_port = -1;
    wait_ns(130_000);
    reg_read(state_reg(77, 0), data);
    if (data != 32'd0) fail($sformatf("stream 77 STATE %h after stop", data));
    reg_read(stream_reg(77, 0), data);
    if (data != ctrl_value(2, 0)) fail($sformatf("stream 77 CTRL %h after stop, expected %h", data, ctrl_value(2, 0)));
    for (int k = 0; k < 13; k++) build_expected(k, 64'hFFFF_FFFF_FFFF_FFFF);
    check_ports("after flush", stopped, 1);
    check_stopped("stop behind a blocked ring", 2);
    begin
      automatic int late = 0;
      for (int i = written_at_stop; i < got[3].size(); i++) if (got[3][i].stream == 10'd77) late++;
      $display("stream 77: %0d entries up to the stop limit written after the stop", late);
      if (late == 0) fail("no entry of stream 77 was popped after its stop, the case tests nothing");
    end

    reg_read(DESC_WAITS, data);
    $display("descriptor fetches %0d, waits %0d", fetches, data);

    foreach (rewrite_seen[name]) $display("rewrite case %s: %0d entries", name, rewrite_seen[name]);
    foreach (rewrite_cases[i])
      if (!rewrite_seen.exists(rewrite_cases[i])) fail($sformatf("no entry of rewrite case %s, the run tests nothing there", rewrite_cases[i]));

    // A sched reset returns IMAGE_FORMAT and the stream table to their reset values.
    rst = 1;
    repeat (5) @(posedge clk);
    rst = 0;
    wait_idle();
    reg_read(IMAGE_FORMAT, data);
    if (data != 32'd1) fail($sformatf("IMAGE_FORMAT %h after a sched reset", data));
    reg_read(stream_reg(77, 0), data);
    if (data != 32'd0) fail($sformatf("stream 77 CTRL %h after a sched reset", data));
    if (errors != 0) begin
      $display("tb_sched_top FAILED with %0d errors", errors);
      $fatal(1);
    end
    $display("tb_sched_top PASSED");
    $finish;
  end

  initial begin
    #30ms;
    $display("tb_sched_top time-out");
    $fatal(1);
  end
endmodule
