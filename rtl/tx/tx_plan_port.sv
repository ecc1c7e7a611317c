// The launch planner's copy of one port: head queue, timers, posts, dropping state and reports.
// We take the port's sized ring entries, link state, pause requests and retired
// lines through a link of fixed depth, and decide each head a lead of LEAD
// cycles before its launch cycle together with the arbiter beside us. Our own
// decisions update the copy in the cycle they are made, and each decision goes
// back to the port, which starts the frame when its own time copy reaches the
// named cycle.
module tx_plan_port
  import jcr_pkg::*;
#(
  parameter logic [1:0]        PORT  = 2'd0,
  parameter int                KEY_W = TIME_W + RANK_W,
  parameter logic [TICK_W-1:0] DECIDE_START = TICK_W'(6),
  parameter logic [TICK_W-1:0] FAR_START    = TICK_W'(9),
  parameter logic [TICK_W-1:0] EARLY_START  = TICK_W'(2609),
  parameter int                MIN_RESTART  = 24
) (
  input  logic                  clk_sched,
  input  logic                  rst_sched,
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
  input  logic [TICK_W-1:0]     early_load,
  input  logic                  next_on_grid,
  input  logic                  time_valid,
  input  logic [LOADS_W-1:0]    time_loads,
  input  logic                  gigabit,

  input  port_word_t            port_in,
  output decision_t             decision,

  output logic [KEY_W-1:0]      head_key,
  output logic [KEY_W-1:0]      second_key,
  output logic [KEY_W-1:0]      third_key,
  output logic [KEY_W-1:0]      mark_key,
  output logic [2:0]            queue_count,
  output logic [2:0]            version_now,
  output logic [2:0]            version_keys,
  output logic                  filled_empty,
  output logic                  due_sent,
  output logic                  posted_next,
  output logic                  leave_recent,
  output logic                  rejoin_dropping,
  output logic                  marked_any,
  output logic                  head_passed,
  output logic                  head_marker,
  output logic                  second_marker,
  output logic                  down,
  output logic                  down_next,
  output logic                  drop_ready,
  input  logic                  launch,          // decided in the cycle before
  input  logic                  launch_wide,     // the same, for the 64-bit selects
  output logic                  epoch_event,
  input  logic                  epoch_step,      // this port's group epoch steps

  output logic                  rep_valid,
  input  logic                  rep_ready,
  output launch_report_t        rep,

  output logic                  sent_event,
  output logic [11:0]           sent_bytes,
  output logic                  short_gap_event,
  output logic                  dropped_event,
  output logic                  pause_event,
  output logic                  late_event,
  output logic [1:0]            status,
  output logic                  link_event
);

  // reset copies
  logic rst_tx_local, rst_end, rst_time_local, rst_sched_local;

  reset_copy tx_reset    (.clk(clk_tx),    .rst_in(rst_tx),    .rst_out(rst_tx_local));
  reset_copy end_reset   (.clk(clk_tx),    .rst_in(rst_tx),    .rst_out(rst_end));
  reset_copy time_reset  (.clk(clk_tx),    .rst_in(rst_time),  .rst_out(rst_time_local));
  reset_copy sched_reset (.clk(clk_sched), .rst_in(rst_sched), .rst_out(rst_sched_local));

  localparam int PW = RING_PTR_W + 1;

  // Restart. The port asks for one while its ring is flushed or its link to
  // the scheduler is down, and we add our own while the seen streams are
  // forgotten. A restart lasts at least MIN_RESTART cycles, which covers the
  // port's load pipeline and both links, so every entry the port sent before
  // it saw our restart arrives while we still drop them. The resets drive reset
  // pins only, and restart is their copy for logic. Each copy has a block of its
  // own marked keep, because synthesis merges equal registers otherwise.
  logic restart_source, restart, forgetting, flush_seen;
  logic rst_port, rst_load, rst_post;
  logic [4:0] restart_age;

  assign restart_source = port_in.restart || forgetting || restart_age != 0;

  always_ff @(posedge clk_tx or posedge rst_tx_local) begin
    if (rst_tx_local) begin
      restart_age <= 5'(MIN_RESTART - 1);
      flush_seen  <= 1'b1;
    end else begin
      flush_seen <= flush;
      if (port_in.restart || forgetting) restart_age <= 5'(MIN_RESTART - 1);
      else if (restart_age != 0)         restart_age <= restart_age - 1'b1;
    end
  end

  (* keep *) always_ff @(posedge clk_tx or posedge rst_tx_local)
    if (rst_tx_local) rst_port <= 1'b1;
    else        rst_port <= restart_source;

  (* keep *) always_ff @(posedge clk_tx or posedge rst_tx_local)
    if (rst_tx_local) rst_load <= 1'b1;
    else        rst_load <= restart_source;

  (* keep *) always_ff @(posedge clk_tx or posedge rst_tx_local)
    if (rst_tx_local) rst_post <= 1'b1;
    else        rst_post <= restart_source;

  (* keep *) always_ff @(posedge clk_tx or posedge rst_tx_local)
    if (rst_tx_local) restart <= 1'b1;
    else        restart <= restart_source;

  // link state
  // sweeping is kept by name for the netlist testbench, which rebuilds the
  // port's up state from it. The link word is held one cycle in phys_up, so
  // up_ahead gives the state two cycles on, which lets an entry of a port
  // that stays down be dropped a cycle before its s.
  logic phys_up, phys_up_q, up, up_next, up_ahead, sweeping_next;
  (* keep *) logic sweeping;
  logic [9:0] sweep_addr;

  assign up_next       = phys_up && !sweeping;
  assign sweeping_next = (phys_up_q && !phys_up) || (sweeping && sweep_addr != 10'd1023);
  assign up_ahead      = port_in.phys_up && !sweeping_next;

  // Every stream is marked dropping by a sweep of the bitmap after the port goes
  // down, and the port stays down until the sweep has finished.
  // A read that meets a write of the same address in one cycle may return
  // either value. Both memories are read again in every cycle, and the writes
  // since a bitmap read are applied at the push, so no bypass is built.
  (* no_rw_check *) logic bitmap [NUM_STREAMS];
  logic        bitmap_bit, bitmap_held;
  logic [9:0]  bitmap_read;
  logic        bitmap_write, bitmap_write_q, bitmap_value, bitmap_value_q, written_since, written_value;
  logic        bitmap_leave, write_on_leave, write_on_leave_next;
  logic [9:0]  bitmap_stream, bitmap_stream_q;

  always_ff @(posedge clk_tx or posedge rst_tx_local) begin
    if (rst_tx_local) begin
      phys_up    <= 1'b0;
      phys_up_q  <= 1'b0;
      sweeping   <= 1'b1;
      sweep_addr <= '0;
      up         <= 1'b0;
      link_event <= 1'b0;
    end else begin
      phys_up   <= port_in.phys_up;
      phys_up_q <= phys_up;
      if (phys_up_q && !phys_up) begin
        sweeping   <= 1'b1;
        sweep_addr <= '0;
      end else if (sweeping) begin
        sweep_addr <= sweep_addr + 1'b1;
        if (sweep_addr == 10'd1023) sweeping <= 1'b0;
      end
      up         <= up_next;
      link_event <= up != up_next;
    end
  end

  // Each bitmap has one write port, written out here, so that the address
  // select depends on the sweep alone and the late write enables reach only
  // the block RAM's enable.
  always_ff @(posedge clk_tx) begin
    if (sweeping || bitmap_write) bitmap[sweeping ? sweep_addr : bitmap_stream] <= sweeping || bitmap_value;
    bitmap_bit  <= bitmap[bitmap_read];
    bitmap_held <= bitmap_bit;
  end

  always_ff @(posedge clk_tx) begin
    bitmap_write_q  <= bitmap_write;
    bitmap_stream_q <= bitmap_stream;
    bitmap_value_q  <= bitmap_value;
  end

  // entries from the port
  localparam int FIFO_DEPTH = 8;

  plan_entry_t           fifo [FIFO_DEPTH];
  logic [3:0]            fifo_wr, fifo_rd;
  logic [PW-1:0]         arrived, pushed;
  logic                  fifo_pop;

  always_ff @(posedge clk_tx) begin
    if (port_in.entry_valid) fifo[fifo_wr[2:0]] <= port_in.entry;
  end

  always_ff @(posedge clk_tx or posedge rst_load) begin
    if (rst_load) begin
      fifo_wr <= '0;
      arrived <= '0;
    end else if (port_in.entry_valid) begin
      fifo_wr <= fifo_wr + 1'b1;
      arrived <= arrived + 1'b1;
    end
  end

  // A watermark applies once every entry that arrived before it has reached
  // the head queue. Only the newest one waits. Whether the pushes have
  // caught up is registered from the counts of the next cycle, which keeps
  // the subtraction off the watermark's enable.
  // A time-base load sets the watermark to 0, and a mark is taken only if it
  // carries the count of the latest load. A mark that the scheduler made
  // before it saw the load can still be on its way, and it would bound the
  // port by the old time.
  logic              mark_waiting, mark_reached, mark_current;
  logic [TIME_W-1:0] mark_value, watermark;
  logic [PW-1:0]     mark_after, mark_distance_next;

  assign mark_current = port_in.mark_valid && port_in.mark_loads == time_loads;

  always_ff @(posedge clk_tx or posedge rst_load) begin
    if (rst_load) begin
      mark_waiting <= 1'b0;
      mark_reached <= 1'b1;
      mark_value   <= '0;
      mark_after   <= '0;
      watermark    <= '0;
    end else begin
      mark_reached <= !mark_distance_next[PW-1];
      if (time_load) begin
        mark_waiting <= 1'b0;
        watermark    <= '0;
      end else if (mark_current) begin
        mark_waiting <= 1'b1;
        mark_value   <= port_in.mark;
        mark_after   <= arrived;
      end else if (mark_waiting && mark_reached) begin
        mark_waiting <= 1'b0;
        watermark    <= mark_value;
      end
    end
  end

  // Head queue loads, through the bitmap and seen reads. The queue holds four
  // entries, so that in a run of drops three cycles apart the arbiter still
  // sees the entry behind each new head.
  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic [TIME_W-1:0]     sched_time;
    logic [RANK_W-1:0]     rank;
    logic [STREAM_W-1:0]   stream;
    logic [7:0]            flags;
    logic [RING_PTR_W-1:0] ring_index;
    logic                  drop;
    logic                  seen;
    logic                  stale;
  } queue_entry_t;

  typedef struct packed {
    logic [LEN_W-1:0]      length;
    logic [5:0]            lines;
    logic [11:0]           wire_bytes;
    logic [12:0]           with_preamble;
    logic [12:0]           with_gap;
  } frame_size_t;

  queue_entry_t queue [QUEUE_DEPTH];
  /* verilator lint_off UNUSEDSIGNAL */
  queue_entry_t head, left;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]   loads_in_flight;
  logic         leave, leave_q, launched_q, dropped_q;
  logic         got_load, measured_valid, sized_valid;
  plan_entry_t  got, measured, sized;

  assign mark_distance_next = pushed + PW'(sized_valid) - (mark_current ? arrived : mark_after);

  assign fifo_pop = fifo_rd != fifo_wr && 3'(queue_count + loads_in_flight) < 3'(QUEUE_DEPTH);

  always_ff @(posedge clk_tx or posedge rst_load) begin
    if (rst_load) begin
      fifo_rd         <= '0;
      pushed          <= '0;
      loads_in_flight <= '0;
      got_load        <= 1'b0;
      measured_valid  <= 1'b0;
      sized_valid     <= 1'b0;
    end else begin
      got_load       <= fifo_pop;
      measured_valid <= got_load;
      sized_valid    <= measured_valid;
      if (fifo_pop) fifo_rd <= fifo_rd + 1'b1;
      if (sized_valid) pushed <= pushed + 1'b1;
      loads_in_flight <= loads_in_flight + 3'(fifo_pop) - 3'(sized_valid);
    end
  end

  always_ff @(posedge clk_tx) begin
    got      <= fifo[fifo_rd[2:0]];
    measured <= got;
    sized    <= measured;
  end

  // A port marker carries its number in the stream field. One whose number is
  // among the last STALE_WINDOW up to the last one applied is stale: it left
  // before a tx reset and is written again with the lost ends, and it must not
  // empty the set a second time. Numbers rise in ring order, so a marker that
  // leaves never changes the outcome for one behind it.
  localparam int STALE_WINDOW = 32;

  logic [STREAM_W-1:0] port_marker_last, stale_distance;
  logic                port_marker_known, sized_stale;

  assign stale_distance = port_marker_last - measured.stream;

  always_ff @(posedge clk_tx) sized_stale <= port_marker_known && stale_distance < STREAM_W'(STALE_WINDOW);

  // The bitmap is read from the loaded entry and its bit held once more, as
  // the block RAM output is slow. Writes since the read are applied at the
  // push, the latest one taken.
  assign bitmap_read = got.stream;

  always_ff @(posedge clk_tx) begin
    written_since <= (bitmap_write && bitmap_stream == measured.stream)
                     || (bitmap_write_q && bitmap_stream_q == measured.stream);
    written_value <= bitmap_write && bitmap_stream == measured.stream ? bitmap_value : bitmap_value_q;
  end

  // Whether a write in the push cycle hits the pushed stream is registered
  // a cycle ahead, from the leaving head and the entry about to be pushed. A
  // hit implies that the port is up, so the down term only joins the held value.
  (* keep *) logic push_drop;
  logic push_held, push_hit;
  assign push_held = !up || (written_since ? written_value : bitmap_held);
  assign push_drop = bitmap_leave && push_hit ? bitmap_value : push_held;

  // What the head's leave does to the seen set and the bitmap, worked out
  // with the seen set below
  logic seen_write, seen_clear, stream_joins, stream_joins_next, stream_ends_next;
  logic head_marker_all, head_port_marker, head_join, waited_first_next, joins_dropping_next, joins_marked_next;

  // The seen bit is read and held the same way. A port marker empties the
  // set by a switch of banks, which counts as a write of every stream.
  logic seen_bit, seen_held, seen_since, seen_since_value, seen_push_hit, seen_push;
  logic seen_write_q, seen_clear_q, stream_joins_q;
  logic [9:0] seen_stream_q;

  always_ff @(posedge clk_tx) begin
    seen_write_q     <= seen_write;
    seen_clear_q     <= seen_clear;
    seen_stream_q    <= left.stream;
    stream_joins_q   <= stream_joins;
    seen_since       <= seen_clear || seen_clear_q || (seen_write && left.stream == measured.stream)
                        || (seen_write_q && seen_stream_q == measured.stream);
    seen_since_value <= seen_write && left.stream == measured.stream ? stream_joins
                        : seen_write_q && seen_stream_q == measured.stream && stream_joins_q;
    seen_push_hit    <= head.stream == measured.stream;
  end

  assign seen_push = seen_clear ? 1'b0 : seen_write && seen_push_hit ? stream_joins
                   : seen_since ? seen_since_value : seen_held;

  // Head queue. A leaving head is taken out at the edge that ends its leave,
  // and the entry behind it takes the leave's bitmap and seen writes in the
  // same step, so its terms are settled for a leave three cycles later. The
  // load slot is registered for a queue that does not shift, and the shift
  // comes after it in the select, as the leave arrives late. The fill of an
  // empty queue is registered from the count of the next cycle.
  logic       head_changed, version_step, drop_now, fills_empty, from_load, sized_head_match;
  logic       shift, drop_wide;
  logic [2:0] count_after, count_kept;
  logic [QUEUE_DEPTH-1:0] load_slot;

  assign leave        = launch || drop_now;
  assign shift        = launch_wide || drop_wide;
  assign version_step = leave || filled_empty;
  assign count_kept   = queue_count + 3'(sized_valid);
  assign count_after  = leave ? count_kept - 3'd1 : count_kept;
  assign fills_empty  = measured_valid && (leave ? count_kept == 3'd1 : count_kept == 3'd0);
  assign from_load    = sized_valid && (leave ? load_slot[1] : load_slot[0]);

  always_ff @(posedge clk_tx or posedge rst_port) begin
    if (rst_port) begin
      queue_count  <= '0;
      version_now  <= '0;
      leave_q      <= 1'b0;
      launched_q   <= 1'b0;
      dropped_q    <= 1'b0;
      filled_empty <= 1'b0;
      head_changed <= 1'b0;
      load_slot    <= '0;
    end else begin
      leave_q    <= leave;
      launched_q <= launch;
      dropped_q  <= drop_now;
      queue_count  <= count_after;
      filled_empty <= fills_empty;
      head_changed <= leave || (sized_valid && load_slot[0]);
      for (int i = 0; i < QUEUE_DEPTH; i++)
        load_slot[i] <= measured_valid && (leave ? count_kept == 3'(i + 1) : count_kept == 3'(i));
      if (version_step) version_now <= version_now + 1'b1;
    end
  end

  assign version_keys = version_now;

  queue_entry_t queue_next [QUEUE_DEPTH], queue_kept [QUEUE_DEPTH];
  queue_entry_t sized_entry;
  logic [QUEUE_DEPTH-1:0] leave_match;
  logic effect_drop, effect_seen, effect_clear;

  always_ff @(posedge clk_tx) sized_head_match <= measured.stream == queue_next[0].stream;

  assign sized_entry = '{sched_time: sized.sched_time, rank: sized.rank, stream: sized.stream,
                         flags: sized.flags, ring_index: sized.ring_index, drop: push_drop, seen: seen_push,
                         stale: sized_stale};

  // what a leave writes for its stream, applied to the entries behind it
  assign effect_drop  = write_on_leave_next;
  assign effect_seen  = !restart_source && (stream_joins_next || stream_ends_next);
  assign effect_clear = !restart_source && head_marker_all;

  // Both outcomes of the shift are formed first, and the shift picks last.
  queue_entry_t queue_shifted [QUEUE_DEPTH-1];

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_kept[i]  = load_slot[i] ? sized_entry : queue[i];
      leave_match[i] = load_slot[i] ? sized_head_match : queue[i].stream == head.stream;
      if (!up) queue_kept[i].drop = 1'b1;
    end
    for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
      queue_shifted[i] = queue_kept[i+1];
      if (effect_drop && leave_match[i+1]) queue_shifted[i].drop = joins_dropping_next || !up;
      if (effect_seen && leave_match[i+1]) queue_shifted[i].seen = stream_joins_next;
      if (effect_clear)                    queue_shifted[i].seen = 1'b0;
    end
    for (int i = 0; i < QUEUE_DEPTH; i++)
      queue_next[i] = shift && i < QUEUE_DEPTH - 1 ? queue_shifted[i] : queue_kept[i];
  end

  always_ff @(posedge clk_tx) queue <= queue_next;

  // Sizes ring of eight slots for at most four entries, in load order
  frame_size_t sizes [8];
  frame_size_t head_size;
  logic [LEN_W-1:0] left_length;
  logic [11:0]      left_wire_bytes;
  logic [2:0]  size_write, size_read;

  always_ff @(posedge clk_tx or posedge rst_port) begin
    if (rst_port) begin
      size_write <= '0;
      size_read  <= '0;
    end else begin
      if (sized_valid) size_write <= size_write + 1'b1;
      if (leave)       size_read  <= size_read + 1'b1;
    end
  end

  always_ff @(posedge clk_tx) begin
    if (sized_valid)
      sizes[size_write] <= '{length: sized.length, lines: sized.lines, wire_bytes: sized.wire_bytes,
                             with_preamble: 13'(sized.wire_bytes) + 13'(PREAMBLE_BYTES),
                             with_gap: 13'(sized.wire_bytes) + 13'(PREAMBLE_BYTES + IFG_BYTES)};
  end

  assign head_size = sizes[size_read];

  // The post slots match a copy of the head's ring index of their own, placed
  // next to them rather than at the wide head queue.
  (* keep *) logic [RING_PTR_W-1:0] head_index;

  always_ff @(posedge clk_tx) head_index <= queue_next[0].ring_index;

  always_ff @(posedge clk_tx or posedge rst_tx_local)
    if (rst_tx_local) push_hit <= 1'b0;
    else              push_hit <= write_on_leave_next && head.stream == measured.stream;

  assign head = queue[0];

  // The head of the cycle before, which is the entry that left in the cycles
  // that follow a leave, for its report and its writes.
  always_ff @(posedge clk_tx) begin
    left            <= head;
    left_length     <= head_size.length;
    left_wire_bytes <= head_size.wire_bytes;
  end

  // Streams seen on the port, from the first entry that leaves until the
  // entry flagged final, or a marker of the stream, leaves. When the link comes
  // back, the seen streams are the ones in the dropping state, and the port
  // counts as dropping until each has rejoined or ended. The set and its count
  // live through a tx reset, because the scheduler's streams run on, and a
  // flush clears them. The final entries and markers that the reset clears
  // from the ring come back from the scheduler as markers ahead of the new
  // entries, so every stream of the set still ends with a leave, and so does a
  // join marker for every stream still under way whose last first of set was
  // cleared. A join marker puts a stream that is not in the set into it,
  // dropping, and does nothing to one that is, which is dropping already.
  // The set has two banks. A port marker, which ends every stream, switches to
  // the other bank, and the old one is cleared behind it in cycles that no
  // leave writes. A port marker waits at the head until that clear is done.
  (* no_rw_check *) logic seen [2*NUM_STREAMS];
  logic        head_seen, marked_final, joins_dropping;
  logic        leaves_marked, joins_marked, ends_all, left_marker, head_waited;
  logic [10:0] seen_count, seen_next, marked_count;
  logic        marked_many, marked_nonzero, rejoin_state, leave_dropping;
  logic [2:0]  flush_age;
  logic [9:0]  forget_addr;
  logic        bank, bank_clearing;
  logic [9:0]  bank_clear_addr;

  // verilator lint_off PROCASSINIT
  initial begin
    for (int i = 0; i < 2*NUM_STREAMS; i++) seen[i] = 1'b0;
    seen_count      = '0;
    marked_count    = '0;
    marked_any      = 1'b0;
    marked_nonzero  = 1'b0;
    marked_many     = 1'b0;
    forgetting      = 1'b0;
    forget_addr     = '0;
    bank            = 1'b0;
    bank_clearing   = 1'b0;
    bank_clear_addr = '0;
  end
  // verilator lint_on PROCASSINIT

  // A tx reset shows flush for a few cycles, so only a longer one forgets. The
  // sweep itself runs on through a tx reset to keep the counts consistent.
  always_ff @(posedge clk_tx or posedge rst_tx_local) begin
    if (rst_tx_local) flush_age <= '0;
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

  // What the head's leave will do to the set and the counts, registered while it waits
  assign head_marker     = head.flags[FLAG_FINAL] && !head.flags[FLAG_LAST];
  assign head_port_marker = head_marker && head.flags[FLAG_FIRST];
  assign head_marker_all  = head_port_marker && !head.stale;
  assign head_join        = head_marker && head.flags[FLAG_JOIN];
  assign left_marker     = left.flags[FLAG_FINAL] && !left.flags[FLAG_LAST];
  assign second_marker   = queue[1].flags[FLAG_FINAL] && !queue[1].flags[FLAG_LAST];

  logic marked_final_next, marked_first_next;
  logic up_leaves_marked, up_joins_marked;

  assign stream_joins_next = !head_seen && (!head.flags[FLAG_FINAL] || head_join);
  assign stream_ends_next  = head_seen && head.flags[FLAG_FINAL] && !head_port_marker && !head_join;
  assign marked_final_next = head_seen && head.drop && head.flags[FLAG_FINAL] && !head_port_marker && !head_join;
  assign marked_first_next = head_seen && head.drop && head.flags[FLAG_FIRST] && !head_port_marker;
  assign waited_first_next = head_waited && head.flags[FLAG_FIRST] && !head.flags[FLAG_FINAL];

  // A join marker puts a stream outside the set into it dropping. Every stream
  // starts with a first of set, and the join markers after a tx reset cover
  // the ones that the reset cleared, so a later entry of a stream outside the
  // set is not expected. Should one come, it is dropped and joins the same way.
  assign joins_dropping_next = waited_first_next || (!head_seen && !head.flags[FLAG_FIRST]
                                                     && (!head.flags[FLAG_FINAL] || head_join));
  assign joins_marked_next   = joins_dropping_next && !marked_first_next;

  always_ff @(posedge clk_tx) begin
    stream_joins <= stream_joins_next;
    marked_final <= marked_final_next;
    joins_dropping <= joins_dropping_next;
    ends_all     <= head_marker_all;
  end

  // The terms that read up are registered with up_next beside the others,
  // which keeps up off the marked count. They reset with up.
  always_ff @(posedge clk_tx or posedge rst_tx_local)
    if (rst_tx_local) {up_leaves_marked, up_joins_marked} <= '0;
    else              {up_leaves_marked, up_joins_marked}
                        <= {marked_first_next && up_next && !waited_first_next,
                            up_next && joins_marked_next};

  // The set and the counts take a leave only outside a restart. Each step of
  // the counts and the seen write is registered from the leave, the restart
  // and the head's terms of the cycle before, so the count selects start from
  // one register each. The counts take their first step at the first clock
  // edge, before any reset edge has cleared these registers, so they start
  // cleared as the counts do, or a simulation would count a power-up value.
  logic counted_next, seen_join, seen_end, marked_join, marked_leave;

  // verilator lint_off PROCASSINIT
  initial {seen_clear, seen_join, seen_end, seen_write, marked_join, marked_leave} = '0;
  // verilator lint_on PROCASSINIT

  assign counted_next = leave && !restart_source;

  always_ff @(posedge clk_tx or posedge rst_tx_local)
    if (rst_tx_local) {seen_clear, seen_join, seen_end, seen_write, marked_join, marked_leave} <= '0;
    else              {seen_clear, seen_join, seen_end, seen_write, marked_join, marked_leave}
                        <= {counted_next && head_marker_all,
                            counted_next && stream_joins_next,
                            counted_next && stream_ends_next,
                            counted_next && (stream_joins_next || stream_ends_next),
                            counted_next && up_next && joins_marked_next,
                            counted_next && (marked_final_next
                                             || (marked_first_next && up_next && !waited_first_next))};

  // The last port marker applied lives through a tx reset with the set, and a
  // flush forgets it, so that the next marker applies whatever its number.
  // verilator lint_off PROCASSINIT
  initial {port_marker_known, port_marker_last} = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk_tx) begin
    if (forgetting) begin
      port_marker_known <= 1'b0;
    end else if (seen_clear) begin
      port_marker_known <= 1'b1;
      port_marker_last  <= left.stream;
    end
  end

  assign leaves_marked = marked_final || up_leaves_marked;
  assign joins_marked  = up_joins_marked;
  assign seen_next     = seen_clear ? '0 : seen_join ? seen_count + 1'b1 : seen_end ? seen_count - 1'b1 : seen_count;

  always_ff @(posedge clk_tx) begin
    if (forgetting || seen_write || bank_clearing)
      seen[forgetting ? {bank, forget_addr} : seen_write ? {bank, left.stream} : {!bank, bank_clear_addr}]
        <= !forgetting && seen_write && stream_joins;
    seen_bit  <= seen[{bank, got.stream}];
    seen_held <= seen_bit;
  end

  always_ff @(posedge clk_tx) begin
    if (seen_clear) begin
      bank            <= !bank;
      bank_clearing   <= 1'b1;
      bank_clear_addr <= '0;
    end else if (bank_clearing && !forgetting && !seen_write) begin
      bank_clear_addr <= bank_clear_addr + 1'b1;
      if (bank_clear_addr == 10'd1023) bank_clearing <= 1'b0;
    end
  end

  // The arbiter's sent test reads a copy of the head's seen bit of its own.
  // head_seen, that copy and the registers below that the arbiter takes a
  // copy of are marked keep, as synthesis would otherwise merge each with its
  // copy.
  logic arbiter_seen;

  (* keep *) always_ff @(posedge clk_tx) head_seen <= queue_next[0].seen;
  (* keep *) always_ff @(posedge clk_tx) arbiter_seen <= queue_next[0].seen;

  // While the port is down every seen stream is marked, so the marked count
  // follows the seen count and is taken as it stands when the link returns.
  // A tx reset takes the port down in the same way. Its compares lag the count
  // by a cycle.
  (* keep *) always_ff @(posedge clk_tx) begin
    if (forgetting) begin
      seen_count   <= '0;
      marked_count <= '0;
    end else begin
      seen_count   <= seen_next;
      marked_count <= !up || seen_clear ? seen_next
                    : marked_join  ? marked_count + 1'b1
                    : marked_leave ? marked_count - 1'b1 : marked_count;
    end
    marked_nonzero <= marked_count != 11'd0;
    marked_many    <= |marked_count[10:1];
  end

  // The port stops dropping in the cycle after the last marked stream leaves,
  // before the compares have caught up. Leaves are at least three cycles apart,
  // so the count is steady from the decision to the leave.
  assign leave_dropping = ends_all ? 1'b0 : joins_marked ? 1'b1 : leaves_marked ? marked_many : marked_nonzero;

  (* keep *) always_ff @(posedge clk_tx) rejoin_state <= leave_dropping;

  // data of the head retired
  logic [15:0] lines_taken, lines_ahead;
  logic        data_ready;

  assign lines_ahead = port_in.lines_retired - lines_taken;

  // Only a launch needs its data. A drop leaves without it, so the count runs
  // below the lines taken until the port has skipped or read the dropped
  // entries, and it is compared as signed. A head outside the first of set
  // whose drop bit is set or whose stream is not seen, or whose port is down
  // for the next two cycles, is never sent in the cycle that reads this
  // register. A waited head still waits, because a time load can clear its
  // waited state.
  always_ff @(posedge clk_tx)
    data_ready <= (!lines_ahead[15] && lines_ahead >= 16'(head_size.lines))
                  || (!head.flags[FLAG_FIRST] && (head.drop || !head_seen)) || (!up_next && !up_ahead);

  // Our group epoch, and whether a report of ours has carried it. A post can
  // only carry the epoch of one of our reports, so none is current after a
  // step until our next leave reports the new epoch.
  // The count advances only once between two of our leaves. Further steps
  // find every post stale already, and skipping them keeps the epochs of two
  // consecutive reports at most one apart, so the 5-bit count cannot wrap onto
  // the epoch of a report that the loop still holds however long we stay idle.
  logic [GROUP_EPOCH_W-1:0] epoch;
  logic                     epoch_reported, epoch_stepped, epoch_advance;

  // A marker leaves no frame, so it counts neither as a leave nor as a report here.
  assign epoch_advance = epoch_step && (epoch_reported || (leave_q && !left_marker));

  always_ff @(posedge clk_tx or posedge rst_tx_local) begin
    if (rst_tx_local) begin
      epoch          <= '0;
      epoch_reported <= 1'b1;
      epoch_stepped  <= 1'b0;
    end else begin
      epoch_stepped <= epoch_step;
      if (epoch_advance) epoch <= epoch + 1'b1;
      if (epoch_step)                   epoch_reported <= 1'b0;
      else if (leave_q && !left_marker) epoch_reported <= 1'b1;
    end
  end

  // posted launch times, two slots by ring index parity
  launch_post_t post_tx;
  logic         post_pop, post_current;
  logic [1:0]   post_slot_valid;
  launch_post_t post_slot [2];
  logic [TIME_W-1:0] head_posted;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH($bits(launch_post_t)), .ADDR_W(3)) post_fifo (
    .wr_clk(clk_sched), .wr_rst(rst_sched_local),
    .wr_valid(post_valid), .wr_ready(post_ready), .wr_data(post), .wr_level(),
    .rd_clk(clk_tx), .rd_rst(rst_post),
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

  // A post is kept only if it carries the current epoch, and a step empties
  // both slots, so a held post never outlives its epoch however far the count
  // wraps. The slots are emptied a cycle after the step, which also takes a
  // post kept in the step's own cycle, and the head ignores its post from the
  // step on anyway.
  // Posts are also emptied and refused while the time base is invalid. A post
  // that arrived after its entry had left stays in its slot until a post of
  // the same parity replaces it, and after a load backwards its old time would
  // hold a later entry of the same ring index.
  assign post_current = post_tx.epoch == epoch && epoch_reported && time_valid;

  always_ff @(posedge clk_tx or posedge rst_post) begin
    if (rst_post) begin
      post_slot_valid <= '0;
      post_slot[0]    <= '0;
      post_slot[1]    <= '0;
    end else begin
      for (int i = 0; i < 2; i++)
        if ((leave && slot_match[i]) || epoch_stepped || !time_valid) post_slot_valid[i] <= 1'b0;
      if (post_pop && post_current) begin
        post_slot_valid[post_tx.ring_index[0]] <= 1'b1;
        post_slot[post_tx.ring_index[0]]       <= post_tx;
      end
    end
  end

  always_ff @(posedge clk_tx)
    head_posted <= (slot_match[0] ? post_slot[0].posted_time : '0) | (slot_match[1] ? post_slot[1].posted_time : '0);

  // The decision times are our own copies of counters that would otherwise
  // reach every port's compares from one place. They are loaded and stepped
  // exactly as the time base, held for the three cycles after a load, and
  // cleared only by rst_time. Each copy has a keep block of its own, because
  // synthesis merges the four ports' copies otherwise. The upper bits of each
  // counter step from a copy incremented in the cycle before. That copy is
  // valid again one cycle after the upper bits change, and their next step
  // is at least 16 cycles or a load hold later.
  localparam int TICK_SPLIT = 4;

  logic [1:0]                 decide_hold;
  logic [TICK_W-1:0]          decide_tick, far_tick;
  logic [TICK_W-1:TICK_SPLIT] decide_tick_up, far_tick_up;
  logic [TIME_W-1:0]          decide_time, decide_far;

  (* keep *) always_ff @(posedge clk_tx or posedge rst_time_local)
    if (rst_time_local)        decide_hold <= 2'd3;
    else if (time_load)        decide_hold <= 2'd3;
    else if (decide_hold != 0) decide_hold <= decide_hold - 1'b1;

  (* keep *) always_ff @(posedge clk_tx or posedge rst_time_local)
    if (rst_time_local)        decide_tick <= DECIDE_START;
    else if (time_load)        decide_tick <= decide_load;
    else if (decide_hold == 0) decide_tick <= {&decide_tick[TICK_SPLIT-1:0] ? decide_tick_up : decide_tick[TICK_W-1:TICK_SPLIT],
                                               decide_tick[TICK_SPLIT-1:0] + 1'b1};

  (* keep *) always_ff @(posedge clk_tx) decide_tick_up <= decide_tick[TICK_W-1:TICK_SPLIT] + 1'b1;

  (* keep *) always_ff @(posedge clk_tx or posedge rst_time_local)
    if (rst_time_local)        far_tick <= FAR_START;
    else if (time_load)        far_tick <= far_load;
    else if (decide_hold == 0) far_tick <= {&far_tick[TICK_SPLIT-1:0] ? far_tick_up : far_tick[TICK_W-1:TICK_SPLIT],
                                            far_tick[TICK_SPLIT-1:0] + 1'b1};

  (* keep *) always_ff @(posedge clk_tx) far_tick_up <= far_tick[TICK_W-1:TICK_SPLIT] + 1'b1;

  // The early counter runs the drop lead ahead of the far one. It has a load
  // value and a start value of its own and steps exactly as the others.
  logic [TICK_W-1:0]          early_tick;
  logic [TICK_W-1:TICK_SPLIT] early_tick_up;
  logic [TIME_W-1:0]          decide_early;

  (* keep *) always_ff @(posedge clk_tx or posedge rst_time_local)
    if (rst_time_local)        early_tick <= EARLY_START;
    else if (time_load)        early_tick <= early_load;
    else if (decide_hold == 0) early_tick <= {&early_tick[TICK_SPLIT-1:0] ? early_tick_up : early_tick[TICK_W-1:TICK_SPLIT],
                                              early_tick[TICK_SPLIT-1:0] + 1'b1};

  (* keep *) always_ff @(posedge clk_tx) early_tick_up <= early_tick[TICK_W-1:TICK_SPLIT] + 1'b1;

  assign decide_time  = {decide_tick, 3'b000};
  assign decide_far   = {far_tick, 3'b000};
  assign decide_early = {early_tick, 3'b000};

  // frame length on the wire and the times it sets
  logic [14:0]       duration_units, span_units, end_units, gap_units;
  logic [12:0]       head_wire, head_wire_gap;
  logic [TIME_W-1:0] last_end, gap_end;
  logic [TIME_W-1:0] decide_time_q, end_before, gap_before, last_end_q, leave_time, leave_time_q;

  // The sums are split at END_SPLIT. The lower part adds the units, and its
  // carry picks the upper bits of decide_time_q or their copy plus one.
  localparam int END_SPLIT = 19;

  logic [TIME_W-1:END_SPLIT] decide_upper_up;
  logic [END_SPLIT-3:0]      end_lower, gap_lower;

  // Durations are registered from the head, which is in place for at least
  // three cycles before its launch.
  // The byte counts with preamble and gap are summed before the LUT RAM, which
  // keeps the adders off its read path.
  assign head_wire     = head_size.with_preamble;
  assign head_wire_gap = head_size.with_gap;

  // They are counted in 8 ns units, as every time here is a multiple of
  // 8 ns. The ends of a launch are summed from decide_time_q, which always
  // equals the next decision time of the cycle before less 8 ns, so the sums
  // carry in one more unit.
  assign end_lower = {1'b0, decide_time_q[END_SPLIT-1:3]} + (END_SPLIT-2)'(end_units) + 1'b1;
  assign gap_lower = {1'b0, decide_time_q[END_SPLIT-1:3]} + (END_SPLIT-2)'(gap_units) + 1'b1;

  always_ff @(posedge clk_tx) begin
    duration_units  <= gigabit ? 15'(head_wire) : (15'(head_wire) << 3) + (15'(head_wire) << 1);
    span_units      <= gigabit ? 15'(head_wire_gap) : (15'(head_wire_gap) << 3) + (15'(head_wire_gap) << 1);
    end_units       <= duration_units;
    gap_units       <= span_units;
    end_before      <= {end_lower[END_SPLIT-3] ? decide_upper_up : decide_time_q[TIME_W-1:END_SPLIT],
                        end_lower[END_SPLIT-4:0], 3'b000};
    gap_before      <= {gap_lower[END_SPLIT-3] ? decide_upper_up : decide_time_q[TIME_W-1:END_SPLIT],
                        gap_lower[END_SPLIT-4:0], 3'b000};
    decide_time_q   <= decide_time;
    decide_upper_up <= decide_time[TIME_W-1:END_SPLIT] + 1'b1;
    leave_time_q    <= leave_time;
  end

  // A launch arrives a cycle after its decision, a drop in the decision cycle.
  assign leave_time = launch_wide ? decide_time_q : decide_time;

  // The decision and the frame ends take restart_source from two registers,
  // restart_held standing for the sweep and the age. It is registered from
  // their next state, and a simulation check keeps it equal to them.
  logic restart_held, restart_now;

  always_ff @(posedge clk_tx or posedge rst_tx_local)
    if (rst_tx_local) restart_held <= 1'b1;
    else              restart_held <= flush_age == 3'd4 || forgetting || port_in.restart || restart_age[4:1] != 0;

  assign restart_now = port_in.restart || restart_held;

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk_tx)
    if (!rst_tx_local && restart_held != (forgetting || restart_age != 0))
      $error("tx_plan_port %0d: restart_held differs from the restart it stands for", PORT);
  /* verilator lint_on SYNCASYNCNET */
`endif

  // A time-base load leaves the stored end times meaningless, so they are cleared
  // from the load cycle on. No frame is on the wire then, as the load is refused
  // while one is. A flush keeps them, as the frame on the wire still sets the
  // next gap. The tx reset clears them at the clock edge, together with the
  // time-base clear, through a copy of its own. They clear a cycle later than
  // the registers on rst_tx_local, which the restart hides, as it holds every
  // decision for at least MIN_RESTART cycles.
  // A launch dropped in the first restart cycle never reaches the wire, so it
  // sets neither end.
  logic launch_sent;

  assign launch_sent = launch_wide && !restart_now;

  always_ff @(posedge clk_tx) begin
    if (rst_end || time_load || !time_valid) begin
      last_end_q <= '0;
      gap_end    <= '0;
    end else if (launch_sent) begin
      last_end_q <= end_before;
      gap_end    <= gap_before;
    end
  end

  assign last_end = launch_sent ? end_before : last_end_q;

  // A pause starts at the end of the frame last decided or at the first
  // undecided slot, and holds the port until its end time has been compared.
  // A pause that runs across a time-base load keeps what is left of it, see
  // the rebase below.
  logic              pause_arrive, pause_take, pause_take_zero, pause_length_zero;
  logic [15:0]       pause_arrive_quanta, pause_take_quanta;
  logic [3:0]        pause_pending;
  logic              after_upper_less, after_upper_equal, after_lower_less, pause_after_frame;
  logic [TIME_W-1:0] pause_start, pause_end, pause_decide;
  logic [15:0]       pause_length;
  logic [19:0]       pause_units;
  logic              pause_due;
  logic [4:0]        rebase_step;
  logic              pause_old_base, pause_keep, pause_written_q, rebase_keep;
  logic [31:0]       load_from, pause_rest, rebase_upper, rebase_upper_up;
  logic [32:0]       rebase_low;

  // The length is counted in units of 512 ns (a quantum at 1000 Mb/s), so
  // the end is summed from both starts over bits PAUSE_LOW to PAUSE_SPLIT - 1
  // only. Each carry picks the upper bits or a copy of them plus one, made
  // when the start was taken. The start is compared with the decision time
  // in halves, and the comparison picks between the two sums only at the end.
  localparam int PAUSE_SPLIT = 44;
  localparam int PAUSE_LOW   = 9;

  logic [TIME_W-1:PAUSE_SPLIT]   pause_start_up, pause_decide_up;

  // The upper bits of each frame end plus one are kept beside it, so the
  // pause start takes them through the launch select and no adder. They are
  // picked by the same carry as the end's own upper bits, from two sums
  // made a cycle ahead.
  logic [TIME_W-1:PAUSE_SPLIT]   end_before_up, last_end_up_q, decide_q_up, decide_upper_up_up;

  always_ff @(posedge clk_tx) begin
    decide_q_up        <= decide_time[TIME_W-1:PAUSE_SPLIT] + 1'b1;
    decide_upper_up_up <= decide_time[TIME_W-1:PAUSE_SPLIT] + (TIME_W-PAUSE_SPLIT)'(&decide_time[PAUSE_SPLIT-1:END_SPLIT] ? 2 : 1);
    end_before_up      <= end_lower[END_SPLIT-3] ? decide_upper_up_up : decide_q_up;
  end

  always_ff @(posedge clk_tx)
    if (rst_end || time_load || !time_valid) last_end_up_q <= (TIME_W-PAUSE_SPLIT)'(1);
    else if (launch_sent)                    last_end_up_q <= end_before_up;

  logic [PAUSE_SPLIT:PAUSE_LOW]  after_lower, decide_lower;
  logic [TIME_W-1:0]             end_after_frame, end_after_decide;

  assign pause_after_frame = after_upper_less || (after_upper_equal && after_lower_less);
  assign after_lower       = {1'b0, pause_start[PAUSE_SPLIT-1:PAUSE_LOW]}
                             + (PAUSE_SPLIT-PAUSE_LOW+1)'(pause_units);
  assign decide_lower      = {1'b0, pause_decide[PAUSE_SPLIT-1:PAUSE_LOW]}
                             + (PAUSE_SPLIT-PAUSE_LOW+1)'(pause_units);
  assign end_after_frame   = {after_lower[PAUSE_SPLIT] ? pause_start_up : pause_start[TIME_W-1:PAUSE_SPLIT],
                              after_lower[PAUSE_SPLIT-1:PAUSE_LOW], pause_start[PAUSE_LOW-1:0]};
  assign end_after_decide  = {decide_lower[PAUSE_SPLIT] ? pause_decide_up : pause_decide[TIME_W-1:PAUSE_SPLIT],
                              decide_lower[PAUSE_SPLIT-1:PAUSE_LOW], pause_decide[PAUSE_LOW-1:0]};

  always_ff @(posedge clk_tx or posedge rst_tx_local) begin
    if (rst_tx_local) begin
      pause_arrive        <= 1'b0;
      pause_arrive_quanta <= '0;
      pause_take          <= 1'b0;
      pause_take_zero     <= 1'b0;
      pause_take_quanta   <= '0;
      pause_length_zero   <= 1'b1;
      pause_pending       <= '0;
      pause_length        <= '0;
      pause_units         <= '0;
      after_upper_less    <= 1'b0;
      after_upper_equal   <= 1'b0;
      after_lower_less    <= 1'b0;
      pause_start         <= '0;
      pause_decide        <= '0;
      pause_start_up      <= (TIME_W-PAUSE_SPLIT)'(1);
      pause_decide_up     <= (TIME_W-PAUSE_SPLIT)'(1);
      pause_end           <= '0;
      pause_event         <= 1'b0;
    end else begin
      pause_arrive        <= port_in.pause_valid;
      pause_arrive_quanta <= port_in.pause_quanta;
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
        pause_start     <= last_end;
        pause_decide    <= decide_time;
        pause_start_up  <= launch_sent ? end_before_up : last_end_up_q;
        pause_decide_up <= decide_time[TIME_W-1:PAUSE_SPLIT] + 1'b1;
        pause_units     <= gigabit ? 20'(pause_length) : (20'(pause_length) << 3) + (20'(pause_length) << 1);
      end
      if (pause_pending[1]) begin
        after_upper_less  <= pause_decide[TIME_W-1:32] < pause_start[TIME_W-1:32];
        after_upper_equal <= pause_decide[TIME_W-1:32] == pause_start[TIME_W-1:32];
        after_lower_less  <= pause_decide[31:0] < pause_start[31:0];
      end
      if (rebase_step[4] && pause_old_base)
        pause_end <= rebase_keep ? {rebase_low[32] ? rebase_upper_up : rebase_upper, rebase_low[31:0]} : '0;
      if (pause_pending[2]) pause_end <= pause_after_frame ? end_after_frame : end_after_decide;
    end
  end

  // Pause rebase at a time-base load. The end of a running pause is moved to
  // the new time base with the time it has left, measured from the decision
  // time of the load cycle, less the 4 cycles in which the new time base holds.
  // An end worked out from a start taken up to the load cycle is still in the
  // old time base when it is written, so the move waits until the fifth cycle,
  // after the last such write. A pause started later is in the new time base
  // and replaces the old one. What is left stays below 2^30 ns, so the low
  // words are enough, and a negative rest means the pause ends inside the hold.
  // pause_due lags the end by two cycles, so a write in those cycles counts
  // as running too.
  always_ff @(posedge clk_tx or posedge rst_tx_local) begin
    if (rst_tx_local) begin
      rebase_step     <= '0;
      pause_old_base  <= 1'b0;
      pause_written_q <= 1'b0;
    end else begin
      rebase_step     <= {rebase_step[3:0], time_load};
      pause_written_q <= pause_pending[3];
      if (time_load) pause_old_base <= 1'b1;
      else if (pause_pending[2]) pause_old_base <= rebase_step[1:0] != 2'b00;
      else if (rebase_step[4]) pause_old_base <= 1'b0;
    end
  end

  always_ff @(posedge clk_tx) begin
    if (time_load) begin
      load_from  <= decide_time[31:0];
      pause_keep <= !pause_due || pause_pending != 4'd0 || pause_written_q;
    end
    if (rebase_step[2]) pause_rest <= pause_end[31:0] - load_from - 32'd32;
    if (rebase_step[3]) begin
      rebase_low      <= {1'b0, decide_load[28:0], 3'b000} + {3'b000, pause_rest[29:0]};
      rebase_upper    <= 32'(decide_load[TICK_W-1:29]);
      rebase_upper_up <= 32'(decide_load[TICK_W-1:29]) + 32'd1;
      rebase_keep     <= pause_keep && pause_rest[31:30] == 2'b00;
    end
  end

  // pipelined compares against the decision time
  logic posted_due, gap_sets_start, gap_after_pause;

  logic head_due_next, gap_due_next, pause_due_next, head_early_next, window_next;

  /* verilator lint_off PINCONNECTEMPTY */
  tx_time_le_shift due_head (.clk(clk_tx), .shift(shift), .head(head.sched_time), .second(queue[1].sched_time),
                             .b(decide_far), .le_next(head_due_next));
  tx_time_le_shift due_early (.clk(clk_tx), .shift(shift), .head(head.sched_time), .second(queue[1].sched_time),
                              .b(decide_early), .le_next(head_early_next));
  tx_time_le due_window (.clk(clk_tx), .a(head.sched_time), .b({decide_far[TIME_W-1:3], 3'b111}), .le(),
                         .le_next(window_next));
  tx_time_le due_gap    (.clk(clk_tx), .a(gap_end),         .b(decide_far), .le(), .le_next(gap_due_next));
  tx_time_le due_pause  (.clk(clk_tx), .a(pause_end),       .b(decide_far), .le(pause_due), .le_next(pause_due_next));
  tx_time_le due_posted (.clk(clk_tx), .a(head_posted),     .b(decide_far), .le(posted_due), .le_next());
  tx_time_le gap_head   (.clk(clk_tx), .a(gap_end),         .b(head.sched_time), .le(gap_sets_start), .le_next());
  tx_time_le gap_pause  (.clk(clk_tx), .a(gap_end),         .b(pause_end),       .le(gap_after_pause), .le_next());
  /* verilator lint_on PINCONNECTEMPTY */

  // The pending cycles cover the start, the end and its compare, and hold the
  // port meanwhile. A pause of zero quanta ends any running pause at once, so
  // it releases the port in those cycles instead. The due test registers
  // the state of the next cycle, the epoch events read it as it stands.
  logic pause_busy, pause_busy_next, pause_zero_next, pause_ok_next;

  assign pause_busy_next = pause_arrive || pause_take || pause_pending != 4'd0;
  assign pause_zero_next = pause_arrive ? pause_arrive_quanta == 16'd0 : pause_take ? pause_take_zero : pause_length_zero;
  assign pause_ok_next   = pause_busy_next ? pause_zero_next : pause_due_next;

  always_ff @(posedge clk_tx or posedge rst_tx_local)
    if (rst_tx_local) pause_busy <= 1'b0;
    else              pause_busy <= pause_busy_next;

  // Group epoch events of this port: a link change, the end of its dropping
  // state, the start of a restart, and a pause request that can end or shorten
  // a pause. The pause term is taken from the link word, so that the epoch has
  // stepped by the first decision that the shorter pause releases. The event
  // is registered from the next state of each term, as the planner spreads it
  // over the ports of the group in the same cycle.
  always_ff @(posedge clk_tx or posedge rst_tx_local) begin
    if (rst_tx_local) epoch_event <= 1'b0;
    else              epoch_event <= (port_in.pause_valid && (port_in.pause_quanta == 16'd0 || pause_busy || !pause_due))
                                     || up != up_next || (marked_nonzero && marked_count == 11'd0)
                                     || (restart_source && !restart);
  end

  // Reports wait in a queue of eight until the collecting turn visits the
  // port, which it does every fourth cycle. One leave can be decided while
  // the count is registered, so two entries are kept free. A drop that
  // follows a drop report at the tail of a queue of three or more is counted
  // in that report's run instead, so a run of drops that leave three cycles
  // apart holds the queue at three or four, and the loop takes up to
  // 2^RUN_W drops as one report.
  localparam int REPORT_DEPTH = 8;

  launch_report_t report_queue [REPORT_DEPTH];
  launch_report_t report_new;
  logic [2:0]     report_tail;
  logic [3:0]     report_count;
  logic           report_free;

  // rep_valid is registered from the next count, as the collecting turn
  // reads it from the far side of the planner.
  logic report_any;

  assign rep_valid = report_any;

  // Entries that waited through a link drop. A head with s before the end of
  // the port's last down spell is dropped whatever its stream's state, as its
  // peers passed it while the port was down. down_last holds the decision
  // time of the last down cycle, and down_ahead the one after it, which
  // down_last takes if the port is still down in the next cycle. The compares
  // take two cycles, so the first cycle up reads the one against down_ahead.
  // down_ahead is right from the second cycle of a down spell, and every spell
  // lasts at least the bitmap sweep.
  logic [TIME_W-1:3] far_q, down_ahead, down_last;
  logic              waited_next;

  always_ff @(posedge clk_tx) begin
    far_q <= decide_far[TIME_W-1:3];
    if (!time_valid) begin
      down_ahead <= '0;
      down_last  <= '0;
    end else if (!up_next) begin
      down_ahead <= far_q;
      down_last  <= down_ahead;
    end
  end

  // Both compares are made in halves as in tx_time_le, for the head and for
  // the entry behind it, and the next up state and the shift pick between
  // their parts ahead of the registers, so the pick is no LUT of its own
  // behind them. The parts are kept as nets, because synthesis otherwise
  // moves the pick in front of the compares and up_next then runs through
  // them. In the first cycle of a tx reset the pick may differ from up, which
  // the reset holds low, but rst_port holds every register that reads the
  // result from then on.
  logic [TIME_W-1:0] waited_end, waited_early;
  (* keep *) logic [3:0] end_parts, early_parts, second_end_parts, second_early_parts;
  logic [3:0]        waited_parts;

  assign waited_end   = {down_last, 3'b111};
  assign waited_early = {down_ahead, 3'b111};

  assign end_parts          = {head.sched_time[63:32] < waited_end[63:32], head.sched_time[63:48] == waited_end[63:48],
                               head.sched_time[47:32] == waited_end[47:32], !(waited_end[31:0] < head.sched_time[31:0])};
  assign early_parts        = {head.sched_time[63:32] < waited_early[63:32], head.sched_time[63:48] == waited_early[63:48],
                               head.sched_time[47:32] == waited_early[47:32], !(waited_early[31:0] < head.sched_time[31:0])};
  assign second_end_parts   = {queue[1].sched_time[63:32] < waited_end[63:32],
                               queue[1].sched_time[63:48] == waited_end[63:48],
                               queue[1].sched_time[47:32] == waited_end[47:32],
                               !(waited_end[31:0] < queue[1].sched_time[31:0])};
  assign second_early_parts = {queue[1].sched_time[63:32] < waited_early[63:32],
                               queue[1].sched_time[63:48] == waited_early[63:48],
                               queue[1].sched_time[47:32] == waited_early[47:32],
                               !(waited_early[31:0] < queue[1].sched_time[31:0])};

  always_ff @(posedge clk_tx)
    waited_parts <= shift ? (up_next ? second_end_parts : second_early_parts) : (up_next ? end_parts : early_parts);

  assign waited_next = waited_parts[3] || (waited_parts[2] && waited_parts[1] && waited_parts[0]);

  always_ff @(posedge clk_tx) head_waited <= waited_next;

  // Whether the head is due is registered a cycle ahead from compares against
  // the next decision time, and held off in the cycle after the head changes.
  // Whether the port is up and the head is sent rather than dropped is
  // registered from the next state of the link and the queue. The arbiter
  // forms the candidate and the dropping state from these registers and its own.
  // The timers' part of the due test, which the late count shares, is
  // registered from the next state of its terms, in one register beside
  // each compare. The head's compares take the parts of the entry behind it
  // when the queue shifts, so only a head loaded straight into the head slot
  // waits a cycle for them.
  // A marker is due as soon as the head has settled, whatever its s, the gap
  // and a pause, so that it takes no wire time from the frames behind it.
  // A head whose drop nothing can undo is due the drop lead before s in
  // the same way, which leaves the entries behind it time to leave before
  // their own s. That is a non-first entry of a seen stream with its drop bit
  // set, or a waited entry once the port is up.
  // A head is also due at once, whatever the gap and a pause, once its port
  // is down for the next two decisions and its s lies before the second of
  // them ends, or once its port is up and it waited, because it is dropped at
  // any return then.
  logic due, drop_due, head_dropping, head_certain, dropping, timers_due;
  logic head_timer_due, gap_timer_due, pause_timer_ok, settled_due, marker_next, marker_kept, certain_now, parts_valid;

  assign head_certain = (!head.flags[FLAG_FIRST] && (head.drop || !head_seen)) || (up && waited_next);
  assign certain_now  = queue_count != 0 && ((!up_next && !up_ahead && window_next) || (up_next && waited_next));

  always_ff @(posedge clk_tx or posedge rst_port) begin
    if (rst_port) begin
      parts_valid    <= 1'b0;
      head_timer_due <= 1'b0;
      gap_timer_due  <= 1'b0;
      pause_timer_ok <= 1'b0;
      settled_due    <= 1'b0;
    end else begin
      parts_valid    <= !from_load;
      head_timer_due <= count_kept != 0 && parts_valid && head_due_next;
      gap_timer_due  <= gap_due_next && !launch && !launched_q;
      pause_timer_ok <= pause_ok_next;
      settled_due    <= count_kept != 0 && parts_valid && (marker_kept || (head_early_next && head_certain));
    end
  end

  assign timers_due = (head_timer_due && gap_timer_due && pause_timer_ok) || settled_due || certain_now;

  assign head_dropping = (!head.flags[FLAG_FIRST] && (head.drop || !head_seen)) || head_waited;
  assign due = timers_due && next_on_grid && data_ready && report_free && !head_changed
               && !(head_marker_all && bank_clearing);

  // Both outcomes of the sent test are registered for the arbiter, where the
  // registered seen bit picks between them. The drop of a due head is
  // registered whole, once for our leave, once for the wide queue selects and
  // once for the arbiter, which samples our keys one entry on with it.
  // A marker is never sent, and is passed over whether its stream is seen or not.
  // An entry of a stream not in the set is sent only if it is a first of set.
  logic sent_if_seen_next, sent_if_unseen_next, sent_next, left_recently;

  assign marker_next         = queue_next[0].flags[FLAG_FINAL] && !queue_next[0].flags[FLAG_LAST];
  assign marker_kept         = queue_kept[0].flags[FLAG_FINAL] && !queue_kept[0].flags[FLAG_LAST];
  assign sent_if_unseen_next = up_next && !marker_next && queue_next[0].flags[FLAG_FIRST];
  assign sent_if_seen_next   = up_next && !marker_next && !(queue_next[0].drop && !queue_next[0].flags[FLAG_FIRST]);

  // The drop registers and the due terms below take the head of the next
  // cycle as if the queue did not shift, because a leave holds off the drop
  // and the due test of the cycle after it anyway. That keeps the shift off
  // their paths.
  assign sent_next = up_next && !waited_next && !(marker_kept || (!queue_kept[0].flags[FLAG_FIRST]
                                                                  && (queue_kept[0].drop || !queue_kept[0].seen)));

  (* keep *) always_ff @(posedge clk_tx or posedge rst_port) begin
    if (rst_port) begin
      drop_due      <= 1'b0;
      left_recently <= 1'b0;
    end else begin
      drop_due      <= due && !leave && !sent_next;
      left_recently <= leave || leave_q;
    end
  end

  (* keep *) always_ff @(posedge clk_tx or posedge rst_port)
    if (rst_port) drop_ready <= 1'b0;
    else          drop_ready <= due && !leave && !sent_next;

  (* keep *) always_ff @(posedge clk_tx or posedge rst_port)
    if (rst_port) drop_wide <= 1'b0;
    else          drop_wide <= due && !leave && !sent_next;

  // The arbiter reads these in its single-cycle loop, so they come from
  // copies of our registers, kept apart in blocks of their own so that they
  // can sit beside the arbiter.
  logic arbiter_due, arbiter_if_seen, arbiter_if_unseen, arbiter_pass_if_seen, arbiter_pass_if_unseen;
  logic arbiter_pass_waited;

  (* keep *) always_ff @(posedge clk_tx or posedge rst_port)
    if (rst_port) {arbiter_due, arbiter_if_seen, arbiter_if_unseen, arbiter_pass_if_seen, arbiter_pass_if_unseen,
                   arbiter_pass_waited, leave_recent} <= '0;
    else          {arbiter_due, arbiter_if_seen, arbiter_if_unseen, arbiter_pass_if_seen, arbiter_pass_if_unseen,
                   arbiter_pass_waited, leave_recent}
                    <= {due && !leave, sent_if_seen_next && !waited_next, sent_if_unseen_next && !waited_next,
                        count_after != 0 && up_next && !sent_if_seen_next,
                        count_after != 0 && up_next && !sent_if_unseen_next,
                        count_after != 0 && up_next && waited_next, leave || leave_q};

  (* keep *) always_ff @(posedge clk_tx)
    {rejoin_dropping, marked_any} <= {leave_dropping, marked_count != 11'd0};

  assign drop_now      = drop_due && !launch;
  assign due_sent      = arbiter_due && (arbiter_seen ? arbiter_if_seen : arbiter_if_unseen);
  assign head_passed   = (arbiter_seen ? arbiter_pass_if_seen : arbiter_pass_if_unseen) || arbiter_pass_waited;
  assign posted_next   = posted_due || !epoch_reported;

  assign dropping      = (launch || left_recently) ? rejoin_state : marked_nonzero;
  assign down          = !up;
  assign down_next     = !up_next;

  // keys for the arbiter
  assign head_key   = {queue[0].sched_time, queue[0].rank};
  assign second_key = {queue[1].sched_time, queue[1].rank};
  assign third_key  = {queue[2].sched_time, queue[2].rank};
  assign mark_key   = {watermark, {RANK_W{1'b0}}};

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
      end else if (timers_due && up && !head_dropping && !data_ready && !late_counted) begin
        late_counted <= 1'b1;
        late_event   <= 1'b1;
      end
    end
  end

  // leaving heads
  // The bitmap writes take a copy of leave_q of their own, as leave_q itself
  // reaches every control register of the port. A first of set that leaves
  // while the port is up ends its stream's dropping state, and so does the
  // first leave of a stream that is not seen. A first of set dropped because
  // the port was down after its s marks its stream instead, so the rest of
  // that pass is dropped too and the stream rejoins at its next pass.
  logic short_gap;

  (* keep *) always_ff @(posedge clk_tx or posedge rst_port)
    if (rst_port) bitmap_leave <= 1'b0;
    else          bitmap_leave <= leave;

  // Whether a leave writes the bitmap is registered in the cycle of the
  // decision, from the head and its seen bit as they stand then.
  assign write_on_leave_next = up_next && (head.flags[FLAG_FIRST] || !head_seen) && !head_port_marker;

  always_ff @(posedge clk_tx or posedge rst_tx_local)
    if (rst_tx_local) write_on_leave <= 1'b0;
    else              write_on_leave <= write_on_leave_next;

  assign short_gap     = !gap_sets_start && !gap_after_pause;
  assign bitmap_write  = bitmap_leave && write_on_leave;
  assign bitmap_stream = left.stream;
  assign bitmap_value  = joins_dropping;

  always_ff @(posedge clk_tx or posedge rst_port) begin
    if (rst_port) lines_taken <= '0;
    else if (leave)   lines_taken <= lines_taken + 16'(head_size.lines);
  end

  assign report_new = '{port: PORT, stream: left.stream, sched_time: left.sched_time,
                        launch_time: leave_time_q, length: left_length, dropped: dropped_q,
                        short_gap: launched_q && short_gap, epoch: epoch, marker: left_marker, run: '0};

  // Drop runs. The tail takes a drop only while the turn cannot reach it in
  // the same cycle, which three reports in the queue make sure of, and never
  // across a step of the group epoch. A drop after a step is therefore
  // reported on its own, as it would be without runs, and a post that the
  // loop makes from an older report never passes for a current one.
  // Each term of the merge is registered, so that it adds one LUT to the
  // count's path.
  logic [RUN_W-1:0] report_runs [REPORT_DEPTH];
  logic [RUN_W-1:0] tail_run;
  logic             tail_open, report_merge, report_write, drop_reported, report_many;

  assign report_merge = leave_q && drop_reported && tail_open && report_many;
  assign report_write = leave_q && !report_merge;

  always_ff @(posedge clk_tx or posedge rst_port)
    if (rst_port) drop_reported <= 1'b0;
    else          drop_reported <= drop_now && !head_marker;

  // The report at the head is held in a register, so the collecting turn
  // selects among registers. A report written where the head will be next
  // goes straight into it. The register reads only the entry after the head,
  // from an index of its own, and holds while nothing moves, so the LUT RAM
  // read starts from a register and the grant only picks the result. While
  // the queue is empty rep may hold an older report than the head slot, which
  // is never collected, as rep_valid is low.
  // Whether a new report goes straight into rep is registered for both
  // outcomes of the grant, which then picks in one LUT.
  logic       report_pop, report_bypass, new_on_pop, new_on_idle;
  logic [2:0] report_after;
  logic [3:0] report_count_next;

  assign report_pop        = rep_valid && rep_ready;
  assign report_count_next = report_count + 4'(report_write) - 4'(report_pop);
  assign report_bypass     = report_pop ? new_on_pop : new_on_idle;

  always_ff @(posedge clk_tx or posedge rst_port) begin
    if (rst_port) begin
      new_on_pop  <= 1'b0;
      new_on_idle <= 1'b0;
    end else begin
      new_on_pop  <= leave && report_count_next == 4'd1;
      new_on_idle <= leave && report_count_next == 4'd0;
    end
  end

  always_ff @(posedge clk_tx) begin
    if (report_write) report_queue[report_tail] <= report_new;
    if (report_write)      report_runs[report_tail] <= '0;
    else if (report_merge) report_runs[report_tail - 3'd1] <= tail_run + 1'b1;
    if (report_bypass) begin
      rep <= report_new;
    end else if (report_pop) begin
      rep     <= report_queue[report_after];
      rep.run <= report_runs[report_after];
    end
  end

  always_ff @(posedge clk_tx or posedge rst_tx_local) begin
    if (rst_tx_local) begin
      tail_open <= 1'b0;
      tail_run  <= '0;
    end else begin
      if (report_write) tail_run <= '0;
      else if (report_merge) tail_run <= tail_run + 1'b1;
      if (epoch_step)        tail_open <= 1'b0;
      else if (report_write) tail_open <= drop_reported;
      else if (report_merge) tail_open <= tail_run != RUN_W'(2**RUN_W - 2);
    end
  end

  // Reports take the tx reset only. Every decision reaches the port, which
  // sends a launched frame before it restarts, so each decision keeps its report.
  always_ff @(posedge clk_tx or posedge rst_tx_local) begin
    if (rst_tx_local) begin
      report_after    <= 3'd1;
      report_tail     <= '0;
      report_count    <= '0;
      report_many     <= 1'b0;
      report_any      <= 1'b0;
      report_free     <= 1'b1;
      sent_event      <= 1'b0;
      sent_bytes      <= '0;
      short_gap_event <= 1'b0;
      dropped_event   <= 1'b0;
    end else begin
      if (report_pop) report_after <= report_after + 1'b1;
      if (report_write) report_tail <= report_tail + 1'b1;
      report_count <= report_count_next;
      report_many  <= report_count_next >= 4'd3;
      report_any   <= report_count_next != 4'd0;
      report_free  <= report_count_next <= 4'(REPORT_DEPTH - 2);
      sent_event      <= launched_q;
      sent_bytes      <= left_wire_bytes;
      short_gap_event <= launched_q && short_gap;
      dropped_event   <= dropped_q && !left_marker;
    end
  end

  // Decisions to the port, one register here as the link's first stage. A
  // launch names the cycle of its first preamble nibble. A decision in the
  // first restart cycle is dropped here with its report, because rst_port
  // clears its leave at the same edge. It is gated by the restart as it stands,
  // not by restart, or the frame would leave uncounted.
  logic [2:0] decision_control;
  logic [7:0] decision_cycle;

  always_ff @(posedge clk_tx or posedge rst_tx_local) begin
    if (rst_tx_local) decision_control <= 3'b001;
    else        decision_control <= {leave && !restart_now, launch, restart};
  end

  always_ff @(posedge clk_tx) decision_cycle <= leave_time[10:3];

  assign decision = '{valid: decision_control[2], launch: decision_control[1], cycle: decision_cycle,
                      restart: decision_control[0]};

  // status
  always_ff @(posedge clk_tx) status <= {dropping && up, !pause_due};

endmodule
