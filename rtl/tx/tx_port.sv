// One transmit port with its ring, refill DMA, transmit buffer, head queue, timers and MAC.
// We read each ring entry twice, once for the refill DMA that fetches frame data
// far ahead and once into a three-entry head queue for the launch arbiter. The
// port decides locally whether its head is due at the next decision time, and
// drops it unsent when the port is down or the stream is still dropping.
module tx_port
  import jcr_pkg::*;
#(
  parameter logic [1:0]        PORT  = 2'd0,
  parameter int                KEY_W = 74,
  parameter logic [TICK_W-1:0] DECIDE_START = TICK_W'(4),
  parameter logic [TICK_W-1:0] FAR_START    = TICK_W'(7)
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
  input  logic                  post_valid,
  output logic                  post_ready,
  input  launch_post_t          post,

  input  logic                  clk_tx,
  input  logic                  rst_tx,
  input  logic                  flush,
  input  logic                  rst_time,
  input  logic                  time_load,
  input  logic [TICK_W-1:0]     decide_load,
  input  logic [TICK_W-1:0]     far_load,
  input  logic                  next_on_grid,
  input  logic                  time_valid,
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

  output logic [KEY_W-1:0]      head_key,
  output logic [KEY_W-1:0]      second_key,
  output logic [KEY_W-1:0]      mark_key,
  output logic [2:0]            queue_count,
  output logic [2:0]            version_now,
  output logic [2:0]            version_keys,
  output logic                  filled_empty,
  output logic                  due_sent,
  output logic                  posted,
  output logic                  leave_recent,
  output logic                  rejoin_dropping,
  output logic                  marked_any,
  output logic                  down,
  output logic                  report_room,
  output logic                  drop_ready,
  input  logic                  launch,          // decided in the cycle before
  input  logic                  launch_wide,     // the same, for the 64-bit selects

  output logic                  rep_valid,
  input  logic                  rep_ready,
  output launch_report_t        rep,

  output logic                  sent_event,
  output logic [11:0]           sent_bytes,
  output logic                  short_gap_event,
  output logic                  dropped_event,
  output logic                  pause_event,
  output logic                  late_event,
  output logic [4:0]            status,
  output logic                  sending,
  output logic                  link_event,

  output logic                  rgmii_txc,
  output logic                  rgmii_tx_ctl,
  output logic [3:0]            rgmii_txd
);

  localparam int PW = RING_PTR_W + 1;
  localparam int K_W = KEY_W - TIME_W;

  // A flush resets the ring, and the rest of the port also restarts whenever
  // the ring's link to the scheduler is down or the seen streams are being
  // forgotten. A restart is held until the MAC has finished the frame it was
  // sending, because a refill after the restart would write over that frame's
  // units in the buffer. The resets drive reset pins only, and flush_seen and
  // restart are their copies for logic. The port reset is built three times, for the ring
  // reads, the head queue and the posts, so that no one net spans the port. The MAC
  // takes the tx reset alone.
  // Each copy has a block of its own marked keep, because synthesis merges
  // equal registers otherwise.
  logic rst_ring, flush_seen, restart, ring_ready, forgetting;
  logic rst_port, rst_load, rst_mac, restart_source;
  logic mac_busy, mac_pending;

  assign restart_source = flush_seen || !ring_ready || forgetting || (restart && (mac_busy || mac_pending));

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) begin
      rst_ring   <= 1'b1;
      flush_seen <= 1'b1;
    end else begin
      rst_ring   <= flush;
      flush_seen <= flush;
    end
  end

  (* keep *) always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) rst_port <= 1'b1;
    else        rst_port <= restart_source;

  (* keep *) always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) rst_load <= 1'b1;
    else        rst_load <= restart_source;

  (* keep *) always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) rst_mac <= 1'b1;
    else        rst_mac <= restart_source;

  (* keep *) always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) restart <= 1'b1;
    else        restart <= restart_source;

  // ring
  logic [RING_PTR_W-1:0] ring_rd_index, ring_read_index;
  ring_entry_t           ring_rd_entry;
  logic [PW-1:0]         ring_wr_ptr, ring_free_ptr, load_ptr, load_done_ptr, fetch_ptr;
  logic [TIME_W-1:0]     watermark;

  tx_ring ring (
    .clk_sched(clk_sched), .rst_sched(rst_sched),
    .wr_valid(ring_wr_valid), .wr_epoch(ring_wr_epoch), .wr_entry(ring_wr_entry),
    .wm_valid(wm_valid), .wm_value(wm_value),
    .sched_up(ring_up), .sched_epoch(ring_epoch), .sched_freed(ring_freed),
    .clk_tx(clk_tx), .rst_tx(rst_ring),
    .rd_index(ring_read_index), .rd_entry(ring_rd_entry),
    .wr_ptr_tx(ring_wr_ptr), .free_ptr(ring_free_ptr), .load_ptr(load_done_ptr),
    .watermark(watermark), .link_ready(ring_ready)
  );

  logic [PW-1:0] fetch_lead;
  assign fetch_lead    = fetch_ptr - load_ptr;
  assign ring_free_ptr = fetch_lead[PW-1] ? fetch_ptr : load_ptr;

  // link state
  logic       link_up_sync, gigabit_sync, rx_clock_tx;
  logic       link_up_tx, gigabit_tx, speed_differs;
  logic [1:0] in_band_q;

  sync_bits #(.WIDTH(3)) link_sync (
    .clk(clk_tx), .rst(rst_tx), .d({link_up_rx, gigabit_rx, rx_clock_present}),
    .q({link_up_sync, gigabit_sync, rx_clock_tx})
  );

  // The in-band link and speed bits change together, but either may come out
  // of the synchronizer a cycle before the other. A pair is taken only once it
  // reads the same twice, so a link that comes up at a new speed never shows a
  // one-cycle mismatch that would take the port down.
  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) begin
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

  // Every stream is marked dropping by a sweep of the bitmap after the port goes
  // down, and the port stays down until the sweep has finished.
  logic        phys_up, phys_up_q, sweeping, up;
  logic [9:0]  sweep_addr;
  logic        bitmap [NUM_STREAMS];
  logic        bitmap_bit, bitmap_held;
  logic [9:0]  bitmap_read;
  logic        clear_valid, clear_valid_q, cleared_since;
  logic [9:0]  clear_stream, clear_stream_q;

  assign phys_up = link_up_tx && rx_clock_tx && tx_enable && !speed_differs;

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) begin
      phys_up_q  <= 1'b0;
      sweeping   <= 1'b1;
      sweep_addr <= '0;
      up         <= 1'b0;
      link_event <= 1'b0;
    end else begin
      phys_up_q <= phys_up;
      if (phys_up_q && !phys_up) begin
        sweeping   <= 1'b1;
        sweep_addr <= '0;
      end else if (sweeping) begin
        sweep_addr <= sweep_addr + 1'b1;
        if (sweep_addr == 10'd1023) sweeping <= 1'b0;
      end
      up         <= phys_up && !sweeping;
      link_event <= up != (phys_up && !sweeping);
    end
  end

  always_ff @(posedge clk_tx) begin
    if (sweeping)         bitmap[sweep_addr] <= 1'b1;
    else if (clear_valid) bitmap[clear_stream] <= 1'b0;
    bitmap_bit  <= bitmap[bitmap_read];
    bitmap_held <= bitmap_bit;
  end

  always_ff @(posedge clk_tx) begin
    clear_valid_q  <= clear_valid;
    clear_stream_q <= clear_stream;
  end

  // ring reads, head queue first
  localparam int QUEUE_DEPTH = 3;

  typedef struct packed {
    logic [TIME_W-1:0]     sched_time;
    logic [K_W-1:0]        rank;
    logic [STREAM_W-1:0]   stream;
    logic                  odd_half;
    logic [LEN_W-1:0]      length;
    logic [7:0]            flags;
    logic [SEQ_W-1:0]      seq;
    stamp_cfg_t            stamp;
    logic [5:0]            lines;
    logic [7:0]            units;
    logic [11:0]           wire_bytes;
    logic [RING_PTR_W-1:0] ring_index;
    logic                  drop;
  } head_t;

  // The head queue holds what the arbiter, the timers and the drop logic look
  // at. The rest of each entry is needed only when it leaves, so it is kept in
  // a small LUT RAM that never shifts.
  typedef struct packed {
    logic [TIME_W-1:0]     sched_time;
    logic [K_W-1:0]        rank;
    logic [STREAM_W-1:0]   stream;
    logic [7:0]            flags;
    logic [RING_PTR_W-1:0] ring_index;
    logic                  drop;
  } queue_entry_t;

  typedef struct packed {
    logic                  odd_half;
    logic [LEN_W-1:0]      length;
    logic [SEQ_W-1:0]      seq;
    stamp_cfg_t            stamp;
  } payload_t;

  typedef struct packed {
    logic [5:0]            lines;
    logic [7:0]            units;
    logic [11:0]           wire_bytes;
    logic [12:0]           with_preamble;
    logic [12:0]           with_gap;
  } frame_size_t;

  queue_entry_t queue [QUEUE_DEPTH];
  logic [2:0] loads_in_flight;
  logic       load_issue, fetch_issue, leave;
  logic       leave_q, launched_q, dropped_q;
  logic       refill_ready;
  logic       fetch_busy;

  assign load_issue  = ring_ready && 3'(queue_count + loads_in_flight) < 3'(QUEUE_DEPTH) && load_ptr != ring_wr_ptr;
  assign fetch_issue = ring_ready && !load_issue && !fetch_busy && refill_ready && fetch_ptr != ring_wr_ptr;
  assign ring_rd_index = load_issue ? load_ptr[RING_PTR_W-1:0] : fetch_ptr[RING_PTR_W-1:0];

  // The ring takes the index a cycle after the issue, registered, because the
  // issue comes from pointer compares at the far side of the port.

  logic        issued_load, issued_fetch, read_load, read_fetch, got_load, got_fetch;
  logic        measured_valid, sized_valid;
  ring_entry_t got;
  logic [TIME_W-1:0] last_time;
  logic [K_W-1:0]    last_rank, measured_rank;
  logic              last_seen, got_same, measured_same;
  logic [RING_PTR_W-1:0] read_index, got_index;

  always_ff @(posedge clk_tx or posedge rst_load) begin
    if (rst_load) begin
      load_ptr        <= '0;
      fetch_ptr       <= '0;
      load_done_ptr   <= '0;
      loads_in_flight <= '0;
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
      loads_in_flight <= loads_in_flight + 3'(load_issue) - 3'(sized_valid);
      if (sized_valid) load_done_ptr <= load_done_ptr + 1'b1;
      if (got_load) begin
        last_seen <= 1'b1;
        last_time <= got.sched_time;
      end
      if (measured_valid) last_rank <= measured_rank;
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
  logic [11:0] got_data;

  // A length below 60 has bits 10:6 clear and bits 5:2 not all set, which
  // takes a few LUTs instead of a carry chain on constants.
  logic got_short;

  assign got_short = got.length[10:6] == 5'd0 && got.length[5:2] != 4'hF;
  assign got_data  = got.flags[FLAG_KEEP_FCS] ? {1'b0, got.length} + 12'd4
                   : (got_short ? 12'd60 : {1'b0, got.length});
  assign got_same = last_seen && last_time == got.sched_time;

  /* verilator lint_off UNUSEDSIGNAL */
  queue_entry_t measured, sized;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0]  measured_wire, measured_last, sized_wire;
  logic [12:0]  sized_wire_preamble, sized_wire_gap;
  logic [2:0]   measured_start;
  logic [5:0]   sized_lines;
  logic [7:0]   sized_units;
  logic         measured_empty;

  always_ff @(posedge clk_tx) begin
    measured.sched_time <= got.sched_time;
    measured.rank       <= '0;
    measured.stream     <= got.stream;
    measured.flags      <= got.flags;
    measured.ring_index <= got_index;
    measured.drop       <= 1'b0;
    measured_wire       <= got_data + (got.flags[FLAG_KEEP_FCS] ? 12'd0 : 12'd4);
    measured_last       <= {1'b0, got.length} + (got.flags[FLAG_KEEP_FCS] ? 12'd3 : 12'hFFF);
    measured_start      <= got.frame_addr[2:0];
    measured_same       <= got_same;
    measured_empty      <= got.length == '0 && !got.flags[FLAG_KEEP_FCS] && !got.frame_addr[0];
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] line_last, unit_last;
  /* verilator lint_on UNUSEDSIGNAL */

  // The bitmap is read from the loaded entry and its bit held once more, as
  // the block RAM output is slow. Clears since the read are applied at the push.
  assign bitmap_read = got.stream;
  assign line_last   = {6'd0, measured_start, 3'b000} + measured_last;
  assign unit_last   = {8'd0, measured_start[0], 3'b000} + measured_last;

  assign measured_rank = !measured_same ? '0 : last_rank == '1 ? last_rank : last_rank + 1'b1;

  always_ff @(posedge clk_tx) begin
    cleared_since <= (clear_valid && clear_stream == measured.stream)
                     || (clear_valid_q && clear_stream_q == measured.stream);
    sized               <= measured;
    sized.rank          <= measured_rank;
    sized_wire          <= measured_wire;
    sized_wire_preamble <= 13'(measured_wire) + 13'(PREAMBLE_BYTES);
    sized_wire_gap      <= 13'(measured_wire) + 13'(PREAMBLE_BYTES + IFG_BYTES);
    sized_lines         <= measured_empty ? 6'd0 : 6'(line_last[11:6]) + 6'd1;
    sized_units         <= 8'(unit_last[11:4]) + 8'd1;
  end

  logic push_drop;
  assign push_drop = !up || (bitmap_held && !cleared_since && !(clear_valid && clear_stream == sized.stream));

  // Head queue. A leaving head is taken out one cycle after its leave, which
  // keeps the decision off the queue's wide enables. version_now counts head
  // changes from the leave on, version_keys from the shift on.
  logic [1:0] head_age;
  logic       head_changed, version_step, drop_now;

  assign leave        = launch || drop_now;
  assign filled_empty = sized_valid && queue_count == 0;
  assign head_changed = leave_q || filled_empty;
  assign version_step = leave || filled_empty;

  always_ff @(posedge clk_tx or posedge rst_port) begin
    if (rst_port) begin
      queue_count  <= '0;
      version_now  <= '0;
      version_keys <= '0;
      head_age     <= '0;
      leave_q      <= 1'b0;
      launched_q   <= 1'b0;
      dropped_q    <= 1'b0;
    end else begin
      leave_q    <= leave;
      launched_q <= launch;
      dropped_q  <= drop_now;
      queue_count <= queue_count + 3'(sized_valid) - 3'(leave_q);
      if (version_step) version_now <= version_now + 1'b1;
      if (head_changed) begin
        version_keys <= version_keys + 1'b1;
        head_age     <= '0;
      end else if (head_age != 2'd3) begin
        head_age <= head_age + 1'b1;
      end
    end
  end

  queue_entry_t queue_next [QUEUE_DEPTH];
  queue_entry_t sized_entry;
  logic [2:0]   queue_fill;

  // Copies of leave_q drive the shift, one for each slot that takes the
  // next one's entry.
  logic [QUEUE_DEPTH-2:0] queue_shift;

  for (genvar i = 0; i < QUEUE_DEPTH - 1; i++) begin : g_shift
    (* keep *) always_ff @(posedge clk_tx or posedge rst_port)
      if (rst_port) queue_shift[i] <= 1'b0;
      else          queue_shift[i] <= leave;
  end

  assign queue_fill  = queue_count - 3'(leave_q);
  assign sized_entry = '{sched_time: sized.sched_time, rank: sized.rank, stream: sized.stream,
                         flags: sized.flags, ring_index: sized.ring_index, drop: push_drop};

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_next[i] = (i < QUEUE_DEPTH - 1 && queue_shift[i]) ? queue[i+1] : queue[i];
      if (!up) queue_next[i].drop = 1'b1;
      else if (clear_valid && queue_next[i].stream == clear_stream) queue_next[i].drop = 1'b0;
      if (sized_valid && 3'(i) == queue_fill) queue_next[i] = sized_entry;
    end
  end

  always_ff @(posedge clk_tx) queue <= queue_next;

  // Payload rings of four slots for at most three entries, counting the
  // loads still in the pipeline. The stamp fields are written straight from
  // the ring read and the sizes when they are known, both in load order.
  payload_t    payload [4];
  frame_size_t sizes [4];
  payload_t    head_payload;
  frame_size_t head_size;
  logic [1:0]  payload_write, size_write, payload_read;

  always_ff @(posedge clk_tx or posedge rst_port) begin
    if (rst_port) begin
      payload_write <= '0;
      size_write    <= '0;
      payload_read  <= '0;
    end else begin
      if (got_load)    payload_write <= payload_write + 1'b1;
      if (sized_valid) size_write    <= size_write + 1'b1;
      if (leave_q)     payload_read  <= payload_read + 1'b1;
    end
  end

  always_ff @(posedge clk_tx) begin
    if (got_load)
      payload[payload_write] <= '{odd_half: got.frame_addr[0], length: got.length, seq: got.seq, stamp: got.stamp};
    if (sized_valid)
      sizes[size_write] <= '{lines: sized_lines, units: sized_units, wire_bytes: sized_wire,
                             with_preamble: sized_wire_preamble, with_gap: sized_wire_gap};
  end

  assign head_payload = payload[payload_read];
  assign head_size    = sizes[payload_read];

  // The post slots match a copy of the head's ring index of their own, placed
  // next to them rather than at the wide head queue.
  (* keep *) logic [RING_PTR_W-1:0] head_index;

  always_ff @(posedge clk_tx) head_index <= queue_next[0].ring_index;

  /* verilator lint_off UNUSEDSIGNAL */
  head_t head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic  head_valid;

  assign head = '{sched_time: queue[0].sched_time, rank: queue[0].rank, stream: queue[0].stream,
                  odd_half: head_payload.odd_half, length: head_payload.length,
                  flags: queue[0].flags, seq: head_payload.seq, stamp: head_payload.stamp,
                  lines: head_size.lines, units: head_size.units,
                  wire_bytes: head_size.wire_bytes, ring_index: queue[0].ring_index,
                  drop: queue[0].drop};
  assign head_valid = queue_count != 0;

  // Streams seen on the port, from the first entry that leaves until the
  // entry flagged final leaves. When the link comes back, the seen streams are
  // the ones in the dropping state, and the port counts as dropping until each
  // has rejoined or ended. The set lives through a tx reset, because the
  // scheduler's streams run on, and a flush clears it.
  logic        seen [NUM_STREAMS];
  logic        seen_read, head_seen, stream_joins, stream_ends, marked_final, marked_first;
  logic        leaves_marked;
  logic [10:0] seen_count, seen_next, marked_count;
  logic        marked_many;
  logic [2:0]  flush_age;
  logic [9:0]  forget_addr;

  // verilator lint_off PROCASSINIT
  initial begin
    for (int i = 0; i < NUM_STREAMS; i++) seen[i] = 1'b0;
    seen_count   = '0;
    marked_count = '0;
    marked_any   = 1'b0;
    marked_many  = 1'b0;
    forgetting   = 1'b0;
    forget_addr  = '0;
  end
  // verilator lint_on PROCASSINIT

  // A tx reset shows flush for a few cycles, so only a longer one forgets. The
  // sweep itself runs on through a tx reset to keep the counts consistent.
  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) flush_age <= '0;
    else        flush_age <= !flush_seen ? 3'd0 : flush_age == 3'd7 ? flush_age : flush_age + 1'b1;
  end

  always_ff @(posedge clk_tx) begin
    if (flush_age == 3'd4) begin
      forgetting  <= 1'b1;
      forget_addr <= '0;
    end else if (forgetting) begin
      forget_addr <= forget_addr + 1'b1;
      if (forget_addr == 10'd1023) forgetting <= 1'b0;
    end
  end

  // What the head's leave will do to the counts, registered while it waits
  always_ff @(posedge clk_tx) begin
    stream_joins <= !head_seen && !head.flags[FLAG_FINAL];
    stream_ends  <= head_seen && head.flags[FLAG_FINAL];
    marked_final <= head_seen && head.drop && head.flags[FLAG_FINAL];
    marked_first <= head_seen && head.drop && head.flags[FLAG_FIRST];
  end

  assign leaves_marked = marked_final || (marked_first && up);
  assign seen_next     = leave_q && stream_joins ? seen_count + 1'b1
                       : leave_q && stream_ends  ? seen_count - 1'b1 : seen_count;

  always_ff @(posedge clk_tx) begin
    if (forgetting)                                 seen[forget_addr] <= 1'b0;
    else if (leave_q && (stream_joins || stream_ends)) seen[head.stream] <= stream_joins;
    seen_read <= seen[head.stream];
    head_seen <= seen_read;
  end

  // While the port is down every seen stream is marked, so the marked count
  // follows the seen count and is taken as it stands when the link returns.
  // Its compares lag the count by a cycle.
  always_ff @(posedge clk_tx) begin
    if (forgetting) begin
      seen_count   <= '0;
      marked_count <= '0;
    end else begin
      seen_count   <= seen_next;
      marked_count <= !up ? seen_next : leave_q && leaves_marked ? marked_count - 1'b1 : marked_count;
    end
    marked_any  <= marked_count != 11'd0;
    marked_many <= |marked_count[10:1];
  end

  // The port stops dropping in the cycle after the last marked stream leaves,
  // before the compares have caught up. Leaves are at least five cycles apart,
  // so the count is steady from the decision to the leave.
  always_ff @(posedge clk_tx) rejoin_dropping <= leaves_marked ? marked_many : marked_any;

  // refill DMA
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] lines_issued;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] lines_retired_tx, retired_base, lines_retired;
  logic [10:0] units_freed;

  tx_refill refill (
    .clk(clk_tx), .rst(rst_load),
    .entry_valid(got_fetch), .entry_ready(refill_ready),
    .entry_frame_addr(got.frame_addr), .entry_length(got.length),
    .entry_keep_fcs(got.flags[FLAG_KEEP_FCS]),
    .line_req_valid(line_req_valid), .line_req_ready(line_req_ready),
    .line_req_line(line_req_line), .line_req_first_unit(line_req_first_unit),
    .line_req_unit_count(line_req_unit_count), .line_req_buf_unit(line_req_buf_unit),
    .line_req_slot(line_req_slot),
    .lines_retired(lines_retired), .lines_issued(lines_issued), .units_freed(units_freed)
  );

  // retired lines, counted in mem and carried over in Gray code
  logic [15:0] retired_mem;

  always_ff @(posedge clk_mem or posedge rst_mem) begin
    if (rst_mem) retired_mem <= '0;
    else if (line_retired) retired_mem <= retired_mem + 1'b1;
  end

  gray_count_sync #(.WIDTH(16)) retired_sync (
    .src_clk(clk_mem), .src_rst(rst_mem), .src_count(retired_mem),
    .dst_clk(clk_tx), .dst_rst(rst_tx), .dst_count(lines_retired_tx)
  );

  // Lines still in flight at a flush may retire afterwards, so the count restarts
  // from whatever the mem side shows when the flush ends.
  always_ff @(posedge clk_tx) begin
    if (restart || !ring_ready) retired_base <= lines_retired_tx;
  end

  always_ff @(posedge clk_tx) lines_retired <= lines_retired_tx - retired_base;

  // transmit buffer
  logic [11:0] buf_rd_addr;
  logic [31:0] buf_rd_data;

  tx_buffer buffer (
    .clk_mem(clk_mem), .wr_en(buf_wr_en), .wr_addr(buf_wr_addr), .wr_data(buf_wr_data),
    .clk_tx(clk_tx), .rd_addr(buf_rd_addr), .rd_data(buf_rd_data)
  );

  // data of the head retired
  logic [15:0] lines_taken, lines_ahead;
  logic        data_ready;

  assign lines_ahead = lines_retired - lines_taken;

  always_ff @(posedge clk_tx) data_ready <= lines_ahead >= 16'(head.lines);

  // pause requests from rx
  logic        pause_pop;
  logic [15:0] pause_quanta;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(16), .ADDR_W(2)) pause_fifo (
    .wr_clk(clk_rx), .wr_rst(rst_rx),
    .wr_valid(pause_valid_rx), .wr_ready(), .wr_data(pause_quanta_rx), .wr_level(),
    .rd_clk(clk_tx), .rd_rst(rst_tx),
    .rd_valid(pause_pop), .rd_ready(1'b1), .rd_data(pause_quanta),
    .link_up_wr(), .link_up_rd()
  );

  // posted launch times, two slots by ring index parity
  launch_post_t post_tx;
  logic         post_pop;
  logic [1:0]   post_slot_valid;
  launch_post_t post_slot [2];
  logic [TIME_W-1:0] head_posted;

  async_fifo #(.WIDTH($bits(launch_post_t)), .ADDR_W(3)) post_fifo (
    .wr_clk(clk_sched), .wr_rst(rst_sched),
    .wr_valid(post_valid), .wr_ready(post_ready), .wr_data(post), .wr_level(),
    .rd_clk(clk_tx), .rd_rst(rst_mac),
    .rd_valid(post_pop), .rd_ready(1'b1), .rd_data(post_tx),
    .link_up_wr(), .link_up_rd()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Slot s only ever holds an index of parity s, so both slots are matched
  // against the head at once and no slot select comes before the compare.
  logic [1:0] slot_match;

  always_comb
    for (int i = 0; i < 2; i++)
      slot_match[i] = post_slot_valid[i] && post_slot[i].ring_index == head_index;

  always_ff @(posedge clk_tx or posedge rst_mac) begin
    if (rst_mac) begin
      post_slot_valid <= '0;
      post_slot[0]    <= '0;
      post_slot[1]    <= '0;
    end else begin
      for (int i = 0; i < 2; i++)
        if (leave_q && slot_match[i]) post_slot_valid[i] <= 1'b0;
      if (post_pop) begin
        post_slot_valid[post_tx.ring_index[0]] <= 1'b1;
        post_slot[post_tx.ring_index[0]]       <= post_tx;
      end
    end
  end

  always_ff @(posedge clk_tx)
    head_posted <= (slot_match[0] ? post_slot[0].posted_time : '0) | (slot_match[1] ? post_slot[1].posted_time : '0);

  // The decision times are this port's own copies of counters that would
  // otherwise reach every port's compares from the centre of the die. They are
  // loaded and stepped exactly as the time base, held for the three cycles after
  // a load, and cleared only by rst_time. Each copy has a keep block of its own,
  // because synthesis merges the four ports' copies otherwise.
  logic [1:0]        decide_hold;
  logic [TICK_W-1:0] decide_tick, far_tick;
  logic [TIME_W-1:0] decide_time, decide_far;

  (* keep *) always_ff @(posedge clk_tx or posedge rst_time)
    if (rst_time)              decide_hold <= 2'd3;
    else if (time_load)        decide_hold <= 2'd3;
    else if (decide_hold != 0) decide_hold <= decide_hold - 1'b1;

  (* keep *) always_ff @(posedge clk_tx or posedge rst_time)
    if (rst_time)              decide_tick <= DECIDE_START;
    else if (time_load)        decide_tick <= decide_load;
    else if (decide_hold == 0) decide_tick <= decide_tick + 1'b1;

  (* keep *) always_ff @(posedge clk_tx or posedge rst_time)
    if (rst_time)              far_tick <= FAR_START;
    else if (time_load)        far_tick <= far_load;
    else if (decide_hold == 0) far_tick <= far_tick + 1'b1;

  assign decide_time = {decide_tick, 3'b000};
  assign decide_far  = {far_tick, 3'b000};

  // frame length on the wire and the times it sets
  logic [14:0]       duration_units, span_units, end_units, gap_units;
  logic [12:0]       head_wire, head_wire_gap;
  logic [TIME_W-1:0] last_end, gap_end;
  logic [TIME_W-1:0] decide_time_q, end_before, gap_before, last_end_q, leave_time, leave_time_q;

  // Durations are registered from the head, which is steady long before a launch.
  // The byte counts with preamble and gap are summed before the LUT RAM, which
  // keeps the adders off its read path.
  assign head_wire     = head_size.with_preamble;
  assign head_wire_gap = head_size.with_gap;

  // They are counted in 8 ns units, as every time here is a multiple of
  // 8 ns. The ends of a launch are summed from decide_time_q, which always
  // equals the next decision time of the cycle before less 8 ns, so the sums
  // carry in one more unit.
  always_ff @(posedge clk_tx) begin
    duration_units <= gigabit ? 15'(head_wire) : (15'(head_wire) << 3) + (15'(head_wire) << 1);
    span_units     <= gigabit ? 15'(head_wire_gap) : (15'(head_wire_gap) << 3) + (15'(head_wire_gap) << 1);
    end_units      <= duration_units;
    gap_units      <= span_units;
    end_before     <= {decide_time_q[TIME_W-1:3] + (TIME_W-3)'(end_units) + 1'b1, 3'b000};
    gap_before     <= {decide_time_q[TIME_W-1:3] + (TIME_W-3)'(gap_units) + 1'b1, 3'b000};
    decide_time_q  <= decide_time;
    leave_time_q   <= leave_time;
  end

  // A launch arrives a cycle after its decision, a drop in the decision cycle.
  assign leave_time = launch_wide ? decide_time_q : decide_time;

  // A time-base load leaves the stored end times meaningless, so they are cleared.
  // A flush keeps them, as the frame on the wire still sets the next gap.
  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) begin
      last_end_q <= '0;
      gap_end    <= '0;
    end else if (!time_valid) begin
      last_end_q <= '0;
      gap_end    <= '0;
    end else if (launch_wide) begin
      last_end_q <= end_before;
      gap_end    <= gap_before;
    end
  end

  assign last_end = launch_wide ? end_before : last_end_q;

  // A pause starts at the end of the frame on the wire or at the first undecided
  // slot, and holds the port until its end time has been compared. The request
  // passes two registers first, because the crossing is often placed far from
  // the launch logic.
  logic              pause_arrive, pause_take, pause_take_zero, pause_length_zero;
  logic [15:0]       pause_arrive_quanta, pause_take_quanta;
  logic [3:0]        pause_pending;
  logic              pause_after_frame;
  logic [TIME_W-1:0] pause_start, pause_end, pause_decide;
  logic [15:0]       pause_length;
  logic [28:0]       pause_ns;

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) begin
      pause_arrive        <= 1'b0;
      pause_arrive_quanta <= '0;
      pause_take          <= 1'b0;
      pause_take_zero     <= 1'b0;
      pause_take_quanta   <= '0;
      pause_length_zero   <= 1'b1;
      pause_pending       <= '0;
      pause_length        <= '0;
      pause_ns            <= '0;
      pause_after_frame   <= 1'b0;
      pause_start         <= '0;
      pause_decide        <= '0;
      pause_end           <= '0;
      pause_event         <= 1'b0;
    end else begin
      pause_arrive        <= pause_pop;
      pause_arrive_quanta <= pause_quanta;
      pause_take          <= pause_arrive;
      pause_take_zero     <= pause_arrive_quanta == 16'd0;
      pause_take_quanta   <= pause_arrive_quanta;
      pause_pending       <= {pause_pending[2:0], pause_take};
      pause_event         <= pause_take;
      if (pause_take) begin
        pause_length      <= pause_take_quanta;
        pause_length_zero <= pause_take_zero;
      end
      if (pause_pending[0]) begin
        pause_start  <= last_end;
        pause_decide <= decide_time;
        pause_ns     <= gigabit ? 29'(pause_length) << 9 : (29'(pause_length) << 12) + (29'(pause_length) << 10);
      end
      if (pause_pending[1]) pause_after_frame <= pause_decide < pause_start;
      if (!time_valid) pause_end <= '0;
      else if (pause_pending[2]) pause_end <= (pause_after_frame ? pause_start : pause_decide) + TIME_W'(pause_ns);
    end
  end

  // pipelined compares against the decision time
  logic head_due, gap_due, pause_due, posted_due, gap_sets_start, gap_after_pause;

  tx_time_le due_head   (.clk(clk_tx), .a(head.sched_time), .b(decide_far), .le(head_due));
  tx_time_le due_gap    (.clk(clk_tx), .a(gap_end),         .b(decide_far), .le(gap_due));
  tx_time_le due_pause  (.clk(clk_tx), .a(pause_end),       .b(decide_far), .le(pause_due));
  tx_time_le due_posted (.clk(clk_tx), .a(head_posted),     .b(decide_far), .le(posted_due));
  tx_time_le gap_head   (.clk(clk_tx), .a(gap_end),         .b(head.sched_time), .le(gap_sets_start));
  tx_time_le gap_pause  (.clk(clk_tx), .a(gap_end),         .b(pause_end),       .le(gap_after_pause));

  // The pending cycles cover the start, the end and its compare, and hold the
  // port meanwhile. A pause of zero quanta ends any running pause at once, so
  // it releases the port in those cycles instead. Both are registered from the
  // cycle before.
  logic pause_busy, pause_zero, pause_ok;

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) begin
      pause_busy <= 1'b0;
      pause_zero <= 1'b1;
    end else begin
      pause_busy <= pause_arrive || pause_take || pause_pending != 4'd0;
      pause_zero <= pause_arrive ? pause_arrive_quanta == 16'd0 : pause_take ? pause_take_zero : pause_length_zero;
    end
  end

  assign pause_ok = pause_busy ? pause_zero : pause_due;

  // Reports wait in a queue of four until the collecting turn visits the port.
  // One launch can be decided while the count is registered, so two entries
  // are kept free and a launch is never held in normal traffic.
  localparam int REPORT_DEPTH = 4;

  launch_report_t report_queue [REPORT_DEPTH];
  launch_report_t report_new;
  logic [1:0]     report_head, report_tail;
  logic [2:0]     report_count;
  logic           report_free;

  assign rep_valid = report_count != 3'd0;
  assign rep       = report_queue[report_head];

  // Whether the head is due is registered a cycle ahead from compares against
  // the next decision time, and held off in the cycle after a leave. Whether
  // the port is up and the head is sent rather than dropped is registered from
  // the next state of the link and the queue. The arbiter forms the candidate
  // and the dropping state from these registers and its own, so its decision
  // loop does not pass through the port.
  logic due, due_q, posted_q, head_dropping, head_sent, dropping;

  assign head_dropping = head.drop && head_seen && !head.flags[FLAG_FIRST];
  assign due = head_valid && head_age == 2'd3 && head_due && gap_due && pause_ok
               && next_on_grid && data_ready && report_free && !leave_q;

  always_ff @(posedge clk_tx or posedge rst_port) begin
    if (rst_port) begin
      due_q        <= 1'b0;
      posted_q     <= 1'b0;
      head_sent    <= 1'b0;
      leave_recent <= 1'b0;
    end else begin
      due_q        <= due && !leave;
      posted_q     <= posted_due;
      head_sent    <= phys_up && !sweeping
                      && !(queue_next[0].drop && seen_read && !queue_next[0].flags[FLAG_FIRST]);
      leave_recent <= leave || leave_q;
    end
  end

  assign drop_ready    = due_q && !head_sent;
  assign drop_now      = drop_ready && !launch;
  assign due_sent      = due_q && head_sent;
  assign posted        = posted_q;

  assign dropping      = (launch || leave_recent) ? rejoin_dropping : marked_any;
  assign down          = !up;
  assign report_room   = report_free;

  // keys for the arbiter
  assign head_key   = {queue[0].sched_time, queue[0].rank};
  assign second_key = {queue[1].sched_time, queue[1].rank};
  assign mark_key   = {watermark, {K_W{1'b0}}};

  // late data, counted once per head
  logic late_counted;

  always_ff @(posedge clk_tx or posedge rst_port) begin
    if (rst_port) begin
      late_counted <= 1'b0;
      late_event   <= 1'b0;
    end else begin
      late_event <= 1'b0;
      if (head_changed) begin
        late_counted <= 1'b0;
      end else if (head_valid && head_age == 2'd3 && head_due && gap_due && pause_ok
                   && up && !head_dropping && !data_ready && !late_counted) begin
        late_counted <= 1'b1;
        late_event   <= 1'b1;
      end
    end
  end

  // leaving frames
  logic [9:0]  unit_ptr;
  logic        frame_on_wire;
  logic [7:0]  wire_units;
  logic [10:0] waiting_units;
  logic        mac_done;
  logic        short_gap;

  assign short_gap    = !gap_sets_start && !gap_after_pause;
  assign sending      = frame_on_wire || mac_busy;
  assign clear_valid  = leave_q && up && (head.flags[FLAG_FIRST] || !head_seen);
  assign clear_stream = head.stream;

  always_ff @(posedge clk_tx or posedge rst_port) begin
    if (rst_port) begin
      lines_taken   <= '0;
      unit_ptr      <= '0;
      frame_on_wire <= 1'b0;
      wire_units    <= '0;
      waiting_units <= '0;
      units_freed   <= '0;
    end else begin
      units_freed <= '0;
      if (leave_q) begin
        lines_taken <= lines_taken + 16'(head.lines);
        unit_ptr    <= unit_ptr + 10'(head.units);
      end

      // Units of a dropped frame are freed behind those of the frame on the wire.
      if (launched_q) begin
        frame_on_wire <= 1'b1;
        wire_units    <= head.units;
        waiting_units <= '0;
      end else if (mac_done) begin
        frame_on_wire <= 1'b0;
        units_freed   <= 11'(wire_units) + waiting_units + (dropped_q ? 11'(head.units) : 11'd0);
        waiting_units <= '0;
      end else if (dropped_q) begin
        if (frame_on_wire) waiting_units <= waiting_units + 11'(head.units);
        else               units_freed   <= 11'(head.units);
      end
    end
  end

  assign report_new = '{port: PORT, stream: head.stream, sched_time: head.sched_time,
                        launch_time: leave_time_q, length: head.length, dropped: dropped_q,
                        short_gap: launched_q && short_gap};

  always_ff @(posedge clk_tx) begin
    if (leave_q) report_queue[report_tail] <= report_new;
  end

  // Reports take the tx reset only. A launch that has reached leave_q also
  // reaches the MAC, so its frame leaves after a flush and keeps its report.
  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) begin
      report_head     <= '0;
      report_tail     <= '0;
      report_count    <= '0;
      report_free     <= 1'b1;
      sent_event      <= 1'b0;
      sent_bytes      <= '0;
      short_gap_event <= 1'b0;
      dropped_event   <= 1'b0;
    end else begin
      if (rep_valid && rep_ready) report_head <= report_head + 1'b1;
      if (leave_q) report_tail <= report_tail + 1'b1;
      report_count <= report_count + 3'(leave_q) - 3'(rep_valid && rep_ready);
      report_free  <= report_count + 3'(leave_q) - 3'(rep_valid && rep_ready) <= 3'(REPORT_DEPTH - 2);
      sent_event      <= launched_q;
      sent_bytes      <= head.wire_bytes;
      short_gap_event <= launched_q && short_gap;
      dropped_event   <= dropped_q;
    end
  end

  // Launch pipeline to the MAC, the same length on every port. The command is
  // taken in the second cycle only, because the head and leave_time_q still
  // hold the launched frame then. A launch is taken only while the port is
  // not restarting, which is also when leave_q and its report survive.
  typedef struct packed {
    logic [TIME_W-1:0] launch_time;
    logic [SEQ_W-1:0]  seq;
    logic [LEN_W-1:0]  length;
    logic [7:0]        flags;
    stamp_cfg_t        stamp;
    logic [13:0]       start_byte;
  } mac_cmd_t;

  logic [1:0] cmd_valid;
  mac_cmd_t   cmd;

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) cmd_valid <= '0;
    else        cmd_valid <= {cmd_valid[0], launch && !restart && !restart_source};
  end

  assign mac_pending = |cmd_valid;

  always_ff @(posedge clk_tx) begin
    cmd.launch_time <= leave_time_q;
    cmd.seq         <= head.seq;
    cmd.length      <= head.length;
    cmd.flags       <= head.flags;
    cmd.stamp       <= head.stamp;
    cmd.start_byte  <= {unit_ptr, head.odd_half, 3'b000};
  end

  // The MAC takes the tx reset only, so a frame already leaving at a flush
  // completes with its own bytes and FCS.
  tx_mac mac (
    .clk(clk_tx), .rst(rst_tx), .gigabit(gigabit), .phase(phase),
    .start(cmd_valid[1]),
    .launch_time(cmd.launch_time), .seq(cmd.seq),
    .length(cmd.length), .flags(cmd.flags),
    .stamp(cmd.stamp), .start_byte(cmd.start_byte),
    .buf_addr(buf_rd_addr), .buf_data(buf_rd_data),
    .done(mac_done), .busy(mac_busy),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd)
  );

  // status
  always_ff @(posedge clk_tx) status <= {speed_differs, dropping && up, !pause_due, rx_clock_tx, link_up_tx};

endmodule
