// One transmit port with its ring, refill DMA, transmit buffer and MAC.
// We read each ring entry twice, once for the refill DMA that fetches frame data
// far ahead and once, sized, for the launch planner, which holds up to eight of
// them on credits. The planner's decisions come back in ring order, and a
// launch starts the MAC when the port's own time copy reaches the named cycle.
module tx_port
  import jcr_pkg::*;
#(
  parameter int TIME_DEPTH = 3,
  parameter int CREDITS    = 8
) (
  input  logic                  clk_sched,
  input  logic                  rst_sched,
  input  logic                  ring_wr_valid,
  input  logic                  ring_wr_epoch,
  input  ring_entry_t           ring_wr_entry,
  output logic                  ring_up,
  output logic                  ring_epoch,
  output logic [RING_PTR_W:0]   ring_freed,
  input  logic                  wm_valid,
  input  logic [TIME_W-1:0]     wm_value,
  input  logic [LOADS_W-1:0]    wm_loads,

  input  logic                  clk_tx,
  input  logic                  rst_tx,
  input  logic                  flush,
  input  logic                  time_copy_load,
  input  logic [TICK_W-1:0]     time_copy_tick,
  input  logic [2:0]            phase,
  input  logic                  gigabit,
  input  logic                  tx_enable,

  input  logic                  clk_rx,
  input  logic                  rst_rx,
  input  logic                  link_up_rx,
  input  logic                  gigabit_rx,
  input  logic                  pause_valid_rx,
  input  logic [15:0]           pause_quanta_rx,
  input  logic                  rx_clock_present,

  output logic                  line_req_valid,
  input  logic                  line_req_ready,
  output logic [20:0]           line_req_line,
  output logic [1:0]            line_req_first_unit,
  output logic [1:0]            line_req_unit_count,
  output logic [9:0]            line_req_buf_unit,
  output logic [4:0]            line_req_slot,

  input  logic                  clk_mem,
  input  logic                  rst_mem,
  input  logic                  buf_wr_en,
  input  logic [11:0]           buf_wr_addr,
  input  logic [31:0]           buf_wr_data,
  input  logic                  line_retired,

  output port_word_t            plan_out,
  input  decision_t             decision,

  output logic                  profile_claim,
  output logic [9:0]            profile_addr,
  input  logic [15:0]           profile_data,

  output logic [2:0]            status,
  output logic                  sending,
  output logic                  tag_mismatch,

  output logic                  rgmii_txc,
  output logic                  rgmii_tx_ctl,
  output logic [3:0]            rgmii_txd
);

  localparam int PW = RING_PTR_W + 1;

  // reset copies
  logic rst_tx_local, rst_rx_local, rst_mem_local;

  reset_copy tx_reset  (.clk(clk_tx),  .rst_in(rst_tx),  .rst_out(rst_tx_local));
  reset_copy rx_reset  (.clk(clk_rx),  .rst_in(rst_rx),  .rst_out(rst_rx_local));
  reset_copy mem_reset (.clk(clk_mem), .rst_in(rst_mem), .rst_out(rst_mem_local));

  // A flush resets the ring at once and asks the planner for a restart. The
  // port itself restarts only once the planner's restart has come back, after
  // every decision sent before it, and stays so until the MAC has finished the
  // frame it was sending, because a refill after the restart would write over
  // that frame's units in the buffer. The resets drive reset pins only, and
  // restart is their copy for logic. Each copy has a block of its own marked
  // keep, because synthesis merges equal registers otherwise.
  logic rst_ring, flush_near, flush_seen, restart, ring_ready, plan_restart, asked;
  logic rst_port, rst_load, restart_source;
  logic mac_busy, frame_on_wire, held_valid;

  assign plan_restart   = decision.restart;
  assign restart_source = (plan_restart && !held_valid && !decision.valid)
                          || (restart && (plan_restart || mac_busy || frame_on_wire));

  always_ff @(posedge clk_tx or posedge rst_tx_local) begin
    if (rst_tx_local) begin
      flush_near <= 1'b1;
      rst_ring   <= 1'b1;
      flush_seen <= 1'b1;
    end else begin
      flush_near <= flush;
      rst_ring   <= flush_near;
      flush_seen <= flush_near;
    end
  end

  // Between asking and restarting the ring may come up again, with the load
  // pointers still those of before the flush, so nothing is read meanwhile.
  always_ff @(posedge clk_tx or posedge rst_tx_local)
    if (rst_tx_local) asked <= 1'b1;
    else        asked <= (asked || flush_seen || !ring_ready) && !restart;

  (* keep *) always_ff @(posedge clk_tx or posedge rst_tx_local)
    if (rst_tx_local) rst_port <= 1'b1;
    else        rst_port <= restart_source;

  (* keep *) always_ff @(posedge clk_tx or posedge rst_tx_local)
    if (rst_tx_local) rst_load <= 1'b1;
    else        rst_load <= restart_source;

  (* keep *) always_ff @(posedge clk_tx or posedge rst_tx_local)
    if (rst_tx_local) restart <= 1'b1;
    else        restart <= restart_source;

  // ring
  logic [RING_PTR_W-1:0] ring_rd_index, ring_read_index;
  ring_entry_t           ring_rd_entry;
  logic [PW-1:0]         ring_wr_ptr, ring_free_ptr, load_ptr, load_done_ptr, fetch_ptr;
  logic [TIME_W-1:0]     watermark;
  logic [LOADS_W-1:0]    watermark_loads;

  tx_ring ring (
    .clk_sched(clk_sched), .rst_sched(rst_sched),
    .wr_valid(ring_wr_valid), .wr_epoch(ring_wr_epoch), .wr_entry(ring_wr_entry),
    .wm_valid(wm_valid), .wm_value(wm_value), .wm_loads(wm_loads),
    .sched_up(ring_up), .sched_epoch(ring_epoch), .sched_freed(ring_freed),
    .clk_tx(clk_tx), .rst_tx(rst_ring),
    .rd_index(ring_read_index), .rd_entry(ring_rd_entry),
    .wr_ptr_tx(ring_wr_ptr), .free_ptr(ring_free_ptr), .load_ptr(load_done_ptr),
    .watermark(watermark), .watermark_loads(watermark_loads), .link_ready(ring_ready)
  );

  logic [PW-1:0] fetch_lead;
  assign fetch_lead    = fetch_ptr - load_ptr;
  assign ring_free_ptr = fetch_lead[PW-1] ? fetch_ptr : load_ptr;

  // link state
  logic       link_up_sync, gigabit_sync, rx_clock_tx;
  logic       link_up_tx, gigabit_tx, speed_differs, phys_up;
  logic [1:0] in_band_q;

  sync_bits #(.WIDTH(3)) link_sync (
    .clk(clk_tx), .rst(rst_tx_local), .d({link_up_rx, gigabit_rx, rx_clock_present}),
    .q({link_up_sync, gigabit_sync, rx_clock_tx})
  );

  // The in-band link and speed bits change together, but either may come out
  // of the synchronizer a cycle before the other. A pair is taken only once it
  // reads the same twice, so a link that comes up at a new speed never shows a
  // one-cycle mismatch that would take the port down.
  always_ff @(posedge clk_tx or posedge rst_tx_local) begin
    if (rst_tx_local) begin
      in_band_q  <= '0;
      link_up_tx <= 1'b0;
      gigabit_tx <= 1'b0;
    end else begin
      in_band_q <= {link_up_sync, gigabit_sync};
      if (in_band_q == {link_up_sync, gigabit_sync}) begin
        link_up_tx <= link_up_sync;
        gigabit_tx <= gigabit_sync;
      end
    end
  end

  assign speed_differs = link_up_tx && gigabit_tx != gigabit;
  assign phys_up       = link_up_tx && rx_clock_tx && tx_enable && !speed_differs;

  // ring reads for the planner, on its credits
  typedef struct packed {
    logic                  odd_half;
    logic [LEN_W-1:0]      length;
    logic [7:0]            flags;
    logic [SEQ_W-1:0]      seq;
    stamp_cfg_t            stamp;
    logic [5:0]            wire_low;
    rewrite_cfg_t          rewrite;
  } payload_t;

  logic [$clog2(CREDITS+1)-1:0] credits;
  logic       load_issue, fetch_issue;
  logic       refill_ready;
  logic       fetch_busy;

  assign load_issue  = ring_ready && !asked && !plan_restart && credits != 0 && load_ptr != ring_wr_ptr;
  assign fetch_issue = ring_ready && !asked && !load_issue && !fetch_busy && refill_ready && fetch_ptr != ring_wr_ptr;
  assign ring_rd_index = load_issue ? load_ptr[RING_PTR_W-1:0] : fetch_ptr[RING_PTR_W-1:0];

  // The ring takes the index a cycle after the issue, registered, because the
  // issue comes from pointer compares at the far side of the port.
  logic        issued_load, issued_fetch, read_load, read_fetch, got_load, got_fetch;
  logic        measured_valid, sized_valid;
  ring_entry_t got;
  logic [TIME_W-1:0] last_time;
  logic [RANK_W-1:0] last_rank, measured_rank;
  logic              last_seen, got_same, measured_same, got_marker, measured_marker;
  logic [RING_PTR_W-1:0] read_index, got_index;

  always_ff @(posedge clk_tx or posedge rst_load) begin
    if (rst_load) begin
      load_ptr        <= '0;
      fetch_ptr       <= '0;
      load_done_ptr   <= '0;
      credits         <= ($clog2(CREDITS+1))'(CREDITS);
      fetch_busy      <= 1'b0;
      issued_load     <= 1'b0;
      issued_fetch    <= 1'b0;
      read_load       <= 1'b0;
      read_fetch      <= 1'b0;
      got_load        <= 1'b0;
      got_fetch       <= 1'b0;
      measured_valid  <= 1'b0;
      sized_valid     <= 1'b0;
      last_seen       <= 1'b0;
      last_time       <= '0;
      last_rank       <= '0;
    end else begin
      issued_load  <= load_issue;
      issued_fetch <= fetch_issue;
      read_load    <= issued_load;
      read_fetch   <= issued_fetch;
      got_load       <= read_load;
      got_fetch      <= read_fetch;
      measured_valid <= got_load;
      sized_valid    <= measured_valid;
      if (load_issue) load_ptr <= load_ptr + 1'b1;
      if (fetch_issue) begin
        fetch_ptr  <= fetch_ptr + 1'b1;
        fetch_busy <= 1'b1;
      end else if (got_fetch) begin
        fetch_busy <= 1'b0;
      end
      credits <= credits + ($clog2(CREDITS+1))'(decision.valid) - ($clog2(CREDITS+1))'(load_issue);
      if (sized_valid) load_done_ptr <= load_done_ptr + 1'b1;
      if (got_load && !got_marker) begin
        last_seen <= 1'b1;
        last_time <= got.sched_time;
      end
      if (measured_valid && !measured_marker) last_rank <= measured_rank;
    end
  end

  // The entry registers load every cycle, because each stage is read only
  // in the cycle its valid bit marks. That keeps the valid bits off their
  // wide enables.
  always_ff @(posedge clk_tx) begin
    ring_read_index <= ring_rd_index;
    read_index      <= ring_read_index;
    got_index       <= read_index;
    got             <= ring_rd_entry;
  end

  // Byte counts of a loaded entry and whether its time equals the entry's
  // before, then its rank and its lines and units from the offset of its last
  // byte. Only adders as wide as the length are used.
  // An end marker is left out of the rank run. It takes the rank that the next
  // frame with its s will take, so a peer with that key still waits for the
  // frame, and the frames behind it are ranked as if it were not there.
  assign got_same   = last_seen && last_time == got.sched_time;
  assign got_marker = got.flags[FLAG_FINAL] && !got.flags[FLAG_LAST];

  plan_entry_t  measured, sized;
  logic [11:0]  measured_last;
  logic [2:0]   measured_start;
  logic [7:0]   sized_units;
  logic         measured_empty;

  always_ff @(posedge clk_tx) begin
    measured.sched_time <= got.sched_time;
    measured.rank       <= '0;
    measured.stream     <= got.stream;
    measured.flags      <= got.flags;
    measured.ring_index <= got_index;
    measured.lines      <= '0;
    measured.wire_bytes <= got.wire_length + 12'd4;
    measured.length     <= got.length;
    measured_last       <= {1'b0, got.length} + (got.flags[FLAG_KEEP_FCS] ? 12'd3 : 12'hFFF);
    measured_start      <= got.frame_addr[2:0];
    measured_same       <= got_same;
    measured_marker     <= got_marker;
    measured_empty      <= got.length == '0 && !got.flags[FLAG_KEEP_FCS] && !got.frame_addr[0];
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] line_last, unit_last;
  /* verilator lint_on UNUSEDSIGNAL */

  assign line_last = {6'd0, measured_start, 3'b000} + measured_last;
  assign unit_last = {8'd0, measured_start[0], 3'b000} + measured_last;

  assign measured_rank = !measured_same ? '0 : last_rank == '1 ? last_rank : last_rank + 1'b1;

  always_ff @(posedge clk_tx) begin
    sized       <= measured;
    sized.rank  <= measured_rank;
    sized.lines <= measured_empty ? 6'd0 : 6'(line_last[11:6]) + 6'd1;
    sized_units <= 8'(unit_last[11:4]) + 8'd1;
  end

  // Payload and unit rings, in load order. The credits keep at most CREDITS
  // entries between a load and its decision.
  payload_t   payload [CREDITS];
  logic [7:0] unit_counts [CREDITS];
  payload_t   next_payload;
  logic [7:0] next_units;
  logic [$clog2(CREDITS)-1:0] payload_write, units_write, payload_read;

  always_ff @(posedge clk_tx or posedge rst_port) begin
    if (rst_port) begin
      payload_write <= '0;
      units_write   <= '0;
      payload_read  <= '0;
    end else begin
      if (got_load)       payload_write <= payload_write + 1'b1;
      if (sized_valid)    units_write   <= units_write + 1'b1;
      if (decision.valid) payload_read  <= payload_read + 1'b1;
    end
  end

  always_ff @(posedge clk_tx) begin
    if (got_load)
      payload[payload_write] <= '{odd_half: got.frame_addr[0], length: got.length, flags: got.flags, seq: got.seq,
                                  stamp: got.stamp, wire_low: got.wire_length[5:0], rewrite: got.rewrite};
    if (sized_valid)
      unit_counts[units_write] <= sized_units;
  end

  assign next_payload = payload[payload_read];
  assign next_units   = unit_counts[payload_read];

  // Watermarks go to the planner on the same link as the entries, so one
  // never passes an entry loaded before it.
  logic [TIME_W-1:0]  mark_sent;
  logic [LOADS_W-1:0] mark_loads_sent;

  always_ff @(posedge clk_tx or posedge rst_load) begin
    if (rst_load) {mark_sent, mark_loads_sent} <= '0;
    else          {mark_sent, mark_loads_sent} <= {watermark, watermark_loads};
  end

  // refill DMA
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] lines_issued;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] lines_retired_tx, retired_base, lines_retired;
  logic [17:0] free_unit;
  logic [PW:0] decided;
  logic        claim_hold, skip_valid;
  logic [6:0]  skip_lines;

  tx_refill refill (
    .clk(clk_tx), .rst(rst_load),
    .entry_valid(got_fetch), .entry_ready(refill_ready),
    .entry_frame_addr(got.frame_addr), .entry_length(got.length),
    .entry_keep_fcs(got.flags[FLAG_KEEP_FCS]),
    .line_req_valid(line_req_valid), .line_req_ready(line_req_ready),
    .line_req_line(line_req_line), .line_req_first_unit(line_req_first_unit),
    .line_req_unit_count(line_req_unit_count), .line_req_buf_unit(line_req_buf_unit),
    .line_req_slot(line_req_slot),
    .lines_retired(lines_retired), .lines_issued(lines_issued), .free_unit(free_unit),
    .decided(decided), .claim_hold(claim_hold), .skip_valid(skip_valid), .skip_lines(skip_lines)
  );

  // retired lines, counted in mem and carried over in Gray code
  logic [15:0] retired_mem;

  always_ff @(posedge clk_mem or posedge rst_mem_local) begin
    if (rst_mem_local) retired_mem <= '0;
    else if (line_retired) retired_mem <= retired_mem + 1'b1;
  end

  gray_count_sync #(.WIDTH(16)) retired_sync (
    .src_clk(clk_mem), .src_rst(rst_mem_local), .src_count(retired_mem),
    .dst_clk(clk_tx), .dst_rst(rst_tx_local), .dst_count(lines_retired_tx)
  );

  // Lines still in flight at a flush may retire afterwards, so the count restarts
  // from whatever the mem side shows when the flush ends. The lines of skipped
  // entries are taken off the base, so they count as retired at once.
  always_ff @(posedge clk_tx) begin
    if (restart || !ring_ready) retired_base <= lines_retired_tx;
    else if (skip_valid)        retired_base <= retired_base - 16'(skip_lines);
  end

  always_ff @(posedge clk_tx) lines_retired <= lines_retired_tx - retired_base;

  // transmit buffer
  logic [11:0] buf_rd_addr;
  logic [31:0] buf_rd_data;

  tx_buffer buffer (
    .clk_mem(clk_mem), .wr_en(buf_wr_en), .wr_addr(buf_wr_addr), .wr_data(buf_wr_data),
    .clk_tx(clk_tx), .rd_addr(buf_rd_addr), .rd_data(buf_rd_data)
  );

  // pause requests from rx
  logic        pause_pop;
  logic [15:0] pause_quanta;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(16), .ADDR_W(2)) pause_fifo (
    .wr_clk(clk_rx), .wr_rst(rst_rx_local),
    .wr_valid(pause_valid_rx), .wr_ready(), .wr_data(pause_quanta_rx), .wr_level(),
    .rd_clk(clk_tx), .rd_rst(rst_tx_local),
    .rd_valid(pause_pop), .rd_ready(1'b1), .rd_data(pause_quanta),
    .link_up_wr(), .link_up_rd()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // word to the planner, these registers being the link's first stage
  logic [3:0]  out_control;
  plan_entry_t out_entry;
  logic [15:0] out_lines_retired, out_pause_quanta;
  logic [TIME_W-1:0] out_mark;
  logic [LOADS_W-1:0] out_mark_loads;
  logic        out_phys_up;

  always_ff @(posedge clk_tx or posedge rst_tx_local) begin
    if (rst_tx_local) out_control <= 4'b0010;
    else        out_control <= {sized_valid, {watermark, watermark_loads} != {mark_sent, mark_loads_sent} && !restart, flush_seen || !ring_ready, pause_pop};
  end

  always_ff @(posedge clk_tx) begin
    out_entry         <= sized;
    out_mark          <= watermark;
    out_mark_loads    <= watermark_loads;
    out_phys_up       <= phys_up;
    out_lines_retired <= lines_retired;
    out_pause_quanta  <= pause_quanta;
  end

  assign plan_out = '{entry_valid: out_control[3], entry: out_entry, mark_valid: out_control[2], mark: out_mark,
                      mark_loads: out_mark_loads, restart: out_control[1], phys_up: out_phys_up,
                      lines_retired: out_lines_retired, pause_valid: out_control[0], pause_quanta: out_pause_quanta};

  // Time copy, one cycle ahead of the time base, so a launch starts the MAC
  // when the copy reads its named cycle and the stamp is the copy itself.
  /* verilator lint_off UNUSEDSIGNAL */
  logic              copy_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TICK_W-1:0] next_tick;

  tx_time_copy #(.DEPTH(TIME_DEPTH), .ADD(TIME_DEPTH + 1)) time_copy (
    .clk(clk_tx), .load(time_copy_load), .load_tick(time_copy_tick),
    .valid(copy_valid), .tick(next_tick)
  );

  // Decisions. A launch is held until its cycle, a drop only moves the
  // pointers on. The MAC takes the tx reset alone, so a frame already
  // leaving at a flush completes with its own bytes and FCS.
  typedef struct packed {
    logic [SEQ_W-1:0]  seq;
    logic [LEN_W-1:0]  length;
    logic [7:0]        flags;
    stamp_cfg_t        stamp;
    logic [13:0]       start_byte;
    logic [5:0]        wire_low;
    rewrite_cfg_t      rewrite;
  } mac_cmd_t;

  mac_cmd_t    cmd;
  logic [7:0]  held_cycle;
  logic [17:0] unit_next;
  logic        start, dropped;
  logic       mac_done, profile_reading;

  // The start is registered from the decision arriving or held and the next
  // cycle of the time copy, so the MAC's strobe logic starts from a register.
  logic [7:0] start_cycle;

  assign dropped     = decision.valid && !decision.launch;
  assign start_cycle = decision.valid ? decision.cycle : held_cycle;

  always_ff @(posedge clk_tx or posedge rst_tx_local) begin
    if (rst_tx_local) start <= 1'b0;
    else        start <= ((decision.valid && decision.launch) || (held_valid && !start))
                         && next_tick[7:0] + 8'd1 == start_cycle;
  end

  always_ff @(posedge clk_tx or posedge rst_tx_local) begin
    if (rst_tx_local) held_valid <= 1'b0;
    else if (decision.valid && decision.launch) held_valid <= 1'b1;
    else if (start) held_valid <= 1'b0;
  end

  always_ff @(posedge clk_tx) begin
    if (decision.valid) begin
      held_cycle      <= decision.cycle;
      cmd.seq         <= next_payload.seq;
      cmd.length      <= next_payload.length;
      cmd.flags       <= next_payload.flags;
      cmd.stamp       <= next_payload.stamp;
      cmd.start_byte  <= {unit_next[9:0], next_payload.odd_half, 3'b000};
      cmd.wire_low    <= next_payload.wire_low;
      cmd.rewrite     <= next_payload.rewrite;
    end
  end

  tx_mac mac (
    .clk(clk_tx), .rst(rst_tx), .gigabit(gigabit), .phase(phase),
    .start(start),
    .launch_time({next_tick, 3'b000}), .seq(cmd.seq),
    .length(cmd.length), .flags(cmd.flags),
    .stamp(cmd.stamp), .start_byte(cmd.start_byte),
    .wire_low(cmd.wire_low), .rewrite(cmd.rewrite),
    .buf_addr(buf_rd_addr), .buf_data(buf_rd_data),
    .profile_addr(profile_addr), .profile_data(profile_data), .profile_reading(profile_reading),
    .done(mac_done), .busy(mac_busy), .tag_mismatch(tag_mismatch),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd)
  );

  // The profile table takes host accesses only in cycles the port leaves free.
  // The claim starts from a launch decision, ahead of the MAC's first read in
  // its start cycle, and lasts while the MAC reads.
  always_ff @(posedge clk_tx or posedge rst_tx_local) begin
    if (rst_tx_local) profile_claim <= 1'b0;
    else              profile_claim <= (decision.valid && decision.launch && next_payload.rewrite.profile_valid)
                                       || (held_valid && cmd.rewrite.profile_valid) || profile_reading;
  end

  // Buffer units are freed by position. unit_next is the first unit of the next
  // entry to be decided and launch_unit that of the launched frame waiting for
  // its cycle or on the wire, and every unit below the older of the two is free.
  // A dropped frame's lines may still be in memory then. The refill keeps them
  // from landing on reused units (see tx_refill).
  logic [17:0] launch_unit;

  assign sending = frame_on_wire || mac_busy;

  always_ff @(posedge clk_tx or posedge rst_port) begin
    if (rst_port) begin
      unit_next     <= '0;
      launch_unit   <= '0;
      free_unit     <= '0;
      frame_on_wire <= 1'b0;
      decided       <= '0;
    end else begin
      if (decision.valid) begin
        unit_next <= unit_next + 18'(next_units);
        decided   <= decided + 1'b1;
      end
      if (decision.valid && decision.launch) launch_unit <= unit_next;

      if (start)         frame_on_wire <= 1'b1;
      else if (mac_done) frame_on_wire <= 1'b0;

      free_unit <= held_valid || frame_on_wire ? launch_unit : unit_next;
    end
  end

  // A drop run holds back claims for 16 cycles after each drop, which covers
  // the spacing of drops at both speeds and under report pacing.
  logic [3:0] drop_age;

  always_ff @(posedge clk_tx or posedge rst_port) begin
    if (rst_port) begin
      drop_age   <= '0;
      claim_hold <= 1'b0;
    end else begin
      drop_age   <= dropped ? 4'd15 : drop_age - 4'(drop_age != 4'd0);
      claim_hold <= dropped || drop_age != 4'd0;
    end
  end

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  // a start over a frame still leaving would cut it and lose its units; the
  // check waits for the first reset, as the state powers up at random
  // verilator lint_off PROCASSINIT
  logic checked_reset = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk_tx) begin
    if (rst_port) checked_reset <= 1'b1;
    if (checked_reset && !rst_port && start && frame_on_wire && !mac_done)
      $error("tx_port: start while the last frame is still on the wire");
    if (checked_reset && !rst_port && decision.valid && decision.launch
        && (held_valid || (frame_on_wire && !mac_done)))
      $error("tx_port: launch decided while the last one is still waiting or on the wire");
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

  // status
  always_ff @(posedge clk_tx) status <= {speed_differs, rx_clock_tx, link_up_tx};

endmodule
