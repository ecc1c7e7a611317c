// Slip-correction loop: launch lower bounds for each port's next two unlaunched entries
//
// We snoop the scheduled time and wire length of every ring write into a per-port FIFO, and
// post each entry's bound as the first grid point at or after its scheduled time, the
// predicted end of the previous frame plus the gap, and the bounds of the peers' frames
// with an earlier scheduled time. Launch reports replace a prediction by the real launch,
// which rebases the entry behind it, and feed the slip statistics. An end marker takes its
// place in the FIFO but is never posted, and its report only takes it out. One sequential engine
// serves all four ports and scans the peers one per cycle, so the per-port tables sit in
// LUT RAM with a single read address each. When a ring is cleared, we walk the port's
// unreported entries once more and hand every stream end among them to the scheduler,
// which writes it into the ring again as a marker ahead of any new entry, and with it a
// join for every stream whose last first of set is among them and still under way.
module slip_loop
  import jcr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TIME_W-1:0]    now_ns,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                 ring_wr_valid [NUM_PORTS],
  input  ring_entry_t          ring_wr_entry [NUM_PORTS],

  // These default to idle, so an instance that leaves them open still elaborates.
  input  logic                 wm_valid      [NUM_PORTS] = '{default: 1'b0},
  input  logic [TIME_W-1:0]    wm_value      [NUM_PORTS] = '{default: '0},
  input  logic [NUM_PORTS-1:0] ring_clear = '0,
  input  logic                 flush = 1'b0,
  input  logic                 time_valid = 1'b1,

  input  logic                 rep_valid,
  output logic                 rep_ready,
  input  launch_report_t       rep,

  input  logic [7:0]           group_map,
  input  logic [NUM_PORTS-1:0] port_gigabit,

  output logic                 post_valid [NUM_PORTS],
  input  logic                 post_ready [NUM_PORTS],
  output launch_post_t         post       [NUM_PORTS],

  input  logic                 reg_valid,
  input  reg_req_t             reg_req,
  output logic                 reg_resp_valid,
  output reg_resp_t            reg_resp,

  output logic [NUM_PORTS-1:0] ring_idle,

  output logic                 lost_valid [NUM_PORTS],
  output lost_end_t            lost_end   [NUM_PORTS],
  input  logic                 lost_taken [NUM_PORTS] = '{default: 1'b0},
  output logic [NUM_PORTS-1:0] lost_busy
);

  logic rst_local;

  reset_copy local_reset (.clk(clk), .rst_in(rst), .rst_out(rst_local));

  // A snoop entry holds what a post needs (s and wire length) in its low bits, and what a
  // lost entry ends or starts above them. A FINAL frame or a marker ends its stream, and a
  // port marker every stream of the port. A first of set or a join marker may join its
  // stream to the seen set.
  typedef struct packed {
    logic                marker;
    logic                joins;
    logic                ends;
    logic                ends_all;
    logic [STREAM_W-1:0] stream;
    logic [TIME_W-1:0]   sched_time;
    logic [WIRE_W-1:0]   wire_length;
  } snoop_entry_t;

  localparam int ENTRY_W = $bits(snoop_entry_t);
  localparam int HEAD_W  = TIME_W + WIRE_W;
  localparam int DUR_W   = 18;
  localparam int PORT_W  = $clog2(NUM_PORTS);

  // The snoop FIFO is twice the ring depth because tx frees a ring slot when it
  // loads the entry, long before its report gets back here. At most 744 entries
  // of a port are then outstanding: 512 in the ring, 8 loaded on the planner's
  // credits and 28 reports of up to 2^RUN_W entries each (8 in the port's
  // queue, 3 in the collecting queue, 16 in the report FIFO and 1 in this
  // engine). A lost snoop would move every later post onto the wrong entry.
  // A ring clear leaves the unreported entries in place to be walked, and the new session
  // starts behind them at base, which is ring index 0.
  localparam int SNOOP_DEPTH = 2 * RING_DEPTH;
  localparam int SNOOP_PTR_W = RING_PTR_W + 1;

  typedef logic [TIME_W-1:0] time_t;
  typedef logic [DUR_W-1:0]  dur_t;

  // preamble, FCS and gap around the bytes sent before the FCS, in byte times
  function automatic dur_t frame_span(input logic [WIRE_W-1:0] sent, input logic gigabit);
    dur_t bytes;
    bytes = DUR_W'(sent) + DUR_W'(PREAMBLE_BYTES + 4 + IFG_BYTES);
    return gigabit ? bytes << 3 : (bytes << 6) + (bytes << 4);
  endfunction

  function automatic time_t time_max(input time_t a, input time_t b);
    return a > b ? a : b;
  endfunction

  // ns to add to reach the next multiple of 40, from the residues mod 5 and mod 8
  function automatic logic [5:0] slow_grid_pad(input logic [2:0] residue5, input logic [2:0] residue8);
    logic [5:0] pad;
    pad = '0;
    for (int m = 1; m < 40; m++)
      if (m % 5 == int'(residue5) && m % 8 == int'(residue8)) pad = 6'(40 - m);
    return pad;
  endfunction

  // 16 == 1 mod 5, so the residue of a value is the residue of its nibble sum.
  // The sum is a balanced tree to keep the carry chains short.
  function automatic logic [7:0] nibble_sum(input time_t t);
    logic [7:0] level [16];
    for (int i = 0; i < 16; i++) level[i] = 8'(t[4*i +: 4]);
    for (int width = 8; width >= 1; width = width / 2)
      for (int i = 0; i < width; i++) level[i] = level[2*i] + level[2*i+1];
    return level[0];
  endfunction

  // residue mod 5 from the residues of the two nibbles, by table so that PAD has no
  // carry chain
  function automatic logic [2:0] mod5(input logic [7:0] x);
    logic [2:0] high, low, residue;
    high    = '0;
    low     = '0;
    residue = '0;
    for (int v = 0; v < 16; v++) begin
      if (x[7:4] == 4'(v)) high = 3'(v % 5);
      if (x[3:0] == 4'(v)) low  = 3'(v % 5);
    end
    for (int a = 0; a < 5; a++)
      for (int b = 0; b < 5; b++)
        if (high == 3'(a) && low == 3'(b)) residue = 3'((a + b) % 5);
    return residue;
  endfunction

  // slip in units of 8 ns
  function automatic logic [3:0] hist_bin(input logic [TIME_W-4:0] units);
    logic [3:0] bin;
    bin = '0;
    for (int b = 1; b < 15; b++)
      if (units[b-1]) bin = 4'(b);
    if (|units[TIME_W-4:14]) bin = 4'd15;
    return bin;
  endfunction

  // ring snoop

  snoop_entry_t          read_data   [NUM_PORTS];
  logic [SNOOP_PTR_W:0]  fifo_wr     [NUM_PORTS];
  logic [SNOOP_PTR_W:0]  fifo_rd     [NUM_PORTS];
  logic [SNOOP_PTR_W:0]  fifo_base   [NUM_PORTS];
  logic                  fifo_filled [NUM_PORTS];
  logic                  snoop       [NUM_PORTS];
  logic                  snoop_frame [NUM_PORTS];
  logic                  head_marker [NUM_PORTS];
  logic                  head_needed [NUM_PORTS];
  logic                  fifo_pop    [NUM_PORTS];
  logic [1:0]            rewind      [NUM_PORTS];
  logic [RUN_W-1:0]      run_skip    [NUM_PORTS];
  logic [1:0]            out_count   [NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_fifo
    // A read of the slot being written may return either value. That happens only
    // while the FIFO is empty and its head holds no entry, so no bypass is built.
    (* no_rw_check *) snoop_entry_t entries [SNOOP_DEPTH];
    snoop_entry_t           snooped, read_word;
    logic [SNOOP_PTR_W:0]   fifo_wr_next, walk_ptr, walk_end, walk_start, read_index, look_index, first_unreported;
    logic [SNOOP_PTR_W-1:0] write_addr, read_addr;
    logic                   snoop_join, walking, walk_issue;

    assign write_addr = fifo_wr[p][SNOOP_PTR_W-1:0];
    assign read_data[p] = read_word;

    assign fifo_filled[p] = fifo_wr[p] != fifo_rd[p];
    assign fifo_wr_next   = fifo_wr[p] + (SNOOP_PTR_W+1)'(snoop[p]);
    assign first_unreported = fifo_rd[p] - (SNOOP_PTR_W+1)'(out_count[p]);

    // Every write that the scheduler sends is snooped, also one sent as its ring
    // session goes down. Such a write never reaches the ring and is walked as lost.
    assign snoop[p] = ring_wr_valid[p];
    assign snoop_frame[p] = snoop[p] && !(ring_wr_entry[p].flags[FLAG_FINAL] && !ring_wr_entry[p].flags[FLAG_LAST]);
    assign head_marker[p] = read_word.marker;
    assign snoop_join     = !snoop_frame[p] && ring_wr_entry[p].flags[FLAG_JOIN];

    assign snooped = '{marker: !snoop_frame[p], ends: ring_wr_entry[p].flags[FLAG_FINAL] && !snoop_join,
                       joins: snoop_frame[p] ? ring_wr_entry[p].flags[FLAG_FIRST] && !ring_wr_entry[p].flags[FLAG_FINAL]
                                             : snoop_join,
                       ends_all: !snoop_frame[p] && ring_wr_entry[p].flags[FLAG_FIRST],
                       stream: ring_wr_entry[p].stream, sched_time: ring_wr_entry[p].sched_time,
                       wire_length: ring_wr_entry[p].wire_length};

    always_ff @(posedge clk) begin
      if (snoop[p]) entries[write_addr] <= snooped;
      read_word <= entries[read_addr];
    end

    // Latest first of set of each stream, by FIFO index, and whether an end of the
    // stream was written after it. Entries written again are left out, so the walk
    // reads what the scheduler popped. So are the last port marker and the last
    // flush, as both end every stream written before them. A stop older than the
    // FIFO depth can stand for no walked entry, and is forgotten before its index
    // comes round again.
    (* no_rw_check *) logic [SNOOP_PTR_W+1:0] latest_first [NUM_STREAMS];
    logic [SNOOP_PTR_W+1:0] latest_read;
    logic [SNOOP_PTR_W:0]   stop_ptr, stop_distance;
    logic                   stop_valid, written_again, snoop_original;

    assign snoop_original = snoop[p] && !written_again;

    always_ff @(posedge clk) begin
      if (snoop_original && (snooped.joins || snooped.ends) && !snooped.ends_all)
        latest_first[snooped.stream] <= {snooped.joins, fifo_wr[p]};
      latest_read <= latest_first[read_word.stream];
    end

    assign stop_distance = stop_ptr + ~read_index;

    always_ff @(posedge clk or posedge rst_local) begin
      if (rst_local) begin
        written_again <= 1'b0;
        stop_valid    <= 1'b0;
        stop_ptr      <= '0;
      end else begin
        written_again <= lost_taken[p];
        if (flush || (snoop_original && snooped.ends_all)) begin
          stop_valid <= 1'b1;
          stop_ptr   <= fifo_wr[p];
        end else if (fifo_wr_next == (stop_ptr ^ (SNOOP_PTR_W+1)'(SNOOP_DEPTH))) begin
          stop_valid <= 1'b0;
        end
      end
    end

    // Walk of the lost entries. From the end of a ring clear on, the entries from
    // the first one not reported to the last one written are read once more, one a
    // cycle, in the cycles in which no report of the port reads the FIFO head.
    // Every entry is decided three cycles after its read, in ring order, because
    // the table's block RAM output is slow and a first of set is compared into a
    // register before its decision. Each end, and each first of set that is its
    // stream's latest with no end or stop behind it, goes to the output for the
    // scheduler. A join marker written again counts as a join unless a stop
    // follows it. Posted entries lie behind fifo_rd. A second clear while we walk
    // starts the walk again from its first entry and leaves out the markers
    // written since, because a join must not come to follow a later end of its
    // stream.
    // An item decided while the output still holds one waits in the last stage,
    // and it is offered in the cycle the held one is taken. The two reads behind
    // it are dropped and made again, so the reads wait only while an item waits.
    logic                   extending, walk_read, looking, deciding, decided, hold;
    logic                   look_ends, look_joins, look_marker, look_stopped;
    logic                   decide_ends, decide_joins, decide_marker, decide_stopped, decide_match;
    lost_end_t              look_item, decide_item;

    assign walk_issue = walking && !ring_clear[p] && !head_needed[p] && walk_ptr != walk_end;
    assign read_addr  = walk_issue ? walk_ptr[SNOOP_PTR_W-1:0] : fifo_rd[p][SNOOP_PTR_W-1:0];
    assign decided    = deciding && (decide_ends || (decide_joins && !decide_stopped && (decide_marker || decide_match)));
    assign hold       = decided && lost_valid[p] && !lost_taken[p];

    assign lost_busy[p] = walking;

    always_ff @(posedge clk or posedge rst_local) begin
      if (rst_local) begin
        walking       <= 1'b0;
        walk_read     <= 1'b0;
        looking       <= 1'b0;
        deciding      <= 1'b0;
        extending     <= 1'b0;
        walk_ptr      <= '0;
        walk_start    <= '0;
        walk_end      <= '0;
        lost_valid[p] <= 1'b0;
      end else if (ring_clear[p]) begin
        walk_read <= 1'b0;
        looking   <= 1'b0;
        deciding  <= 1'b0;
        if (!walking) begin
          walking    <= 1'b1;
          extending  <= 1'b1;
          walk_ptr   <= first_unreported;
          walk_start <= first_unreported;
          walk_end   <= fifo_wr_next;
        end else if (extending) begin
          walk_end <= fifo_wr_next;
        end else begin
          walk_ptr      <= walk_start;
          lost_valid[p] <= 1'b0;
        end
      end else begin
        extending <= 1'b0;
        walk_read <= walk_issue && !hold;
        looking   <= walk_read && !hold;
        deciding  <= hold || looking;

        // restart behind the held item
        if (hold)            walk_ptr <= looking ? look_index : walk_read ? read_index : walk_ptr;
        else if (walk_issue) walk_ptr <= walk_ptr + 1'b1;

        if (decided && !hold)   lost_valid[p] <= 1'b1;
        else if (lost_taken[p]) lost_valid[p] <= 1'b0;

        if (walking && !walk_read && !looking && !deciding && !lost_valid[p] && walk_ptr == walk_end)
          walking <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      read_index   <= walk_ptr;
      look_index   <= read_index;
      look_ends    <= read_word.ends;
      look_joins   <= read_word.joins;
      look_marker  <= read_word.marker;
      look_stopped <= stop_valid && !stop_distance[SNOOP_PTR_W];
      look_item    <= '{stream: read_word.stream, all: read_word.ends && read_word.ends_all,
                        joins: !read_word.ends, sched_time: read_word.sched_time};

      if (!hold) begin
        decide_ends    <= look_ends;
        decide_joins   <= look_joins;
        decide_marker  <= look_marker;
        decide_stopped <= look_stopped;
        decide_match   <= latest_read == {1'b1, look_index};
        decide_item    <= look_item;
      end

      if (decided && !hold) lost_end[p] <= decide_item;
    end

    always_ff @(posedge clk or posedge rst_local) begin
      if (rst_local) begin
        fifo_wr[p]   <= '0;
        fifo_rd[p]   <= '0;
        fifo_base[p] <= '0;
      end else begin
        fifo_wr[p] <= fifo_wr_next;
        if (ring_clear[p]) begin
          fifo_rd[p]   <= fifo_wr_next;
          fifo_base[p] <= fifo_wr_next;
        end else begin
          fifo_rd[p] <= fifo_rd[p] + (SNOOP_PTR_W+1)'(fifo_pop[p]) - (SNOOP_PTR_W+1)'(rewind[p])
                        + (SNOOP_PTR_W+1)'(run_skip[p]);
        end
      end
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (snoop[p] && fifo_wr[p] - (walking ? walk_start : first_unreported) == (SNOOP_PTR_W+1)'(SNOOP_DEPTH))
        $error("slip_loop: port %0d snoop FIFO overflow", p);

    always_ff @(posedge clk)
      if (!ring_clear[p] && run_skip[p] != '0
          && fifo_wr[p] - (fifo_rd[p] + (SNOOP_PTR_W+1)'(fifo_pop[p]) - (SNOOP_PTR_W+1)'(rewind[p]))
             < (SNOOP_PTR_W+1)'(run_skip[p]))
        $error("slip_loop: port %0d run of %0d drops beyond the entries written", p, run_skip[p]);
`endif
  end

  // engine

  typedef enum logic [3:0] {
    S_CLEAR, S_IDLE,
    S_REP_WAIT, S_REP_SPAN, S_REP_CALC, S_REP_APPLY,
    S_POST_READ, S_POST_MASK, S_POST_PICK, S_POST_MAX1, S_POST_MAX2, S_POST_MAX3,
    S_POST_GRID, S_POST_PAD, S_POST_WRITE
  } stage_e;

  stage_e stage;
  logic   abort;             // the port's ring was cleared during the operation

  // per-port flags: posted entries waiting for their report, a sent last report and a
  // dropped one
  logic             last_sent [NUM_PORTS];
  logic             dropping  [NUM_PORTS];
  logic [9:0]       ring_level [NUM_PORTS];
  time_t            watermark [NUM_PORTS];

  // The scheduler restarts its marks after a time-base load, so the copies read
  // 0 while the time base is invalid and then follow the new marks. The last
  // report of each port is forgotten then too, because its launch time belongs
  // to the old time base and would bound the first posts after a load
  // backwards far above their entries.
  logic time_ok;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) time_ok <= 1'b0;
    else           time_ok <= time_valid;
  end

  // Group epoch of each port's last report. Every post carries it, and the
  // planner drops a post whose epoch has stepped since.
  logic [GROUP_EPOCH_W-1:0] report_epoch [NUM_PORTS];

  // report in work
  /* verilator lint_off UNUSEDSIGNAL */
  launch_report_t   rep_q;
  /* verilator lint_on UNUSEDSIGNAL */
  time_t            rep_slip;
  logic [TIME_W:0]  rep_diff;
  time_t            rep_end;
  dur_t             rep_span;
  time_t            rep_next_bound, rep_old_sum;
  logic [31:0]      rep_old_max;
  logic             rep_unposted;     // the reported entry left before its post

  // post in work
  logic [PORT_W-1:0] work_port;
  logic [PORT_W-1:0] rr_next;
  logic              can_post [NUM_PORTS];
  logic              any_post, any_post_q, idle_before;
  logic [PORT_W-1:0] post_pick, post_pick_q;
  dur_t             prev_span;
  dur_t             head_span;        // of the FIFO head, posted or reported unposted
  logic [2:0]       peer_compare;
  logic [2:0]       peer_flags      [NUM_PORTS];
  logic [2:0]       peer_flags_held [NUM_PORTS];
  time_t            peer_bound;
  logic [HEAD_W-1:0] head_q;        // FIFO head, held from READ to WRITE of a post
  time_t            head_s;
  time_t            work_time;
  logic [5:0]       grid_pad;
  logic [7:0]       grid_nibbles;
  logic             work_gigabit;

  // histogram counters, one word per port and bin
  logic [31:0]      hist [NUM_PORTS * 16];
  logic [PORT_W+3:0] hist_waddr, hist_raddr, hist_rmw_addr, clear_addr;
  logic [31:0]      hist_q;
  logic             hist_read, hist_write;
  logic [31:0]      hist_count;
  logic [1:0]       hist_rmw;         // 1: read, 2: increment, 3: write back
  logic             reg_hist_wait, reg_hist_read;

  // Port tables in LUT RAM. Slot 0 holds the oldest posted entry still waiting for its
  // report, slot 1 the one behind it, and last the most recent report. The scheduled
  // times have a memory each because the peer scan compares all three in one cycle.
  // Bounds and spans are read one row at a time, so they keep every kind of row of a
  // port in one memory, with a fourth row of zeros written in CLEAR.
  typedef enum logic [1:0] {ROW_SLOT0, ROW_SLOT1, ROW_LAST, ROW_NONE} row_e;

  (* ram_style = "distributed" *) time_t slot0_s     [NUM_PORTS];
  (* ram_style = "distributed" *) time_t slot1_s     [NUM_PORTS];
  (* ram_style = "distributed" *) time_t last_s      [NUM_PORTS];
  (* ram_style = "distributed" *) time_t bound_table [4 * NUM_PORTS];
  (* ram_style = "distributed" *) dur_t  span_table  [4 * NUM_PORTS];

  logic [PORT_W-1:0] bound_addr, span_addr;
  logic [PORT_W-1:0] compare_port, pick_port;
  row_e              bound_row, span_row, table_row;
  logic [PORT_W-1:0] table_waddr;
  logic              table_we;
  time_t             bound_read, bound_wdata;
  dur_t              span_read, span_wdata;
  logic              slot0_we, slot1_we, last_we;
  logic [PORT_W-1:0] slot0_waddr;
  time_t             slot0_s_wdata, posted_time;
  logic              rep_ok, post_ok;

  // Peers are compared one per cycle from READ and picked one cycle later. Both port
  // numbers are registered ahead, as the table reads lead into 64-bit compares.
  assign bound_addr = stage == S_IDLE ? post_pick_q : pick_port;
  assign span_addr  = stage == S_IDLE ? post_pick_q : rep_q.port;
  assign bound_read = bound_table[{bound_row, bound_addr}];
  assign span_read  = span_table[{span_row, span_addr}];

  // A marker's report leaves the loop's tables and statistics alone.
  logic rep_frame;

  assign rep_ok      = !ring_clear[rep_q.port] && !abort;
  assign rep_frame   = rep_ok && !rep_q.marker;
  assign rep_diff    = {1'b0, rep_q.launch_time} - {1'b0, rep_q.sched_time};
  assign post_ok     = !ring_clear[work_port] && !abort;
  assign posted_time = work_time + TIME_W'(grid_pad);

  always_comb begin
    slot0_we = stage == S_REP_APPLY ? rep_frame && out_count[rep_q.port] != 2'd0
                                    : stage == S_POST_WRITE && post_ok && !out_count[work_port][0];
    slot1_we = stage == S_POST_WRITE && post_ok && out_count[work_port][0];
    last_we  = stage == S_REP_APPLY && rep_frame;
    slot0_waddr   = stage == S_REP_APPLY ? rep_q.port : work_port;
    slot0_s_wdata = stage == S_REP_APPLY ? slot1_s[compare_port] : head_s;
  end

  // One bound and span row is written per cycle. The last report's row goes in CALC,
  // a cycle early, so that APPLY is free to move slot 1 down. A ring clear in APPLY
  // also clears last_sent, which hides the early row.
  always_comb begin
    table_we    = 1'b0;
    table_row   = ROW_NONE;
    table_waddr = clear_addr[PORT_W-1:0];
    bound_wdata = '0;
    span_wdata  = '0;
    case (stage)
      S_CLEAR: table_we = 1'b1;
      S_REP_CALC: begin
        table_we    = rep_frame;
        table_row   = ROW_LAST;
        table_waddr = rep_q.port;
        bound_wdata = rep_q.launch_time;
        span_wdata  = rep_span;
      end
      S_REP_APPLY: begin
        table_we    = slot0_we;
        table_row   = ROW_SLOT0;
        table_waddr = rep_q.port;
        bound_wdata = rep_q.dropped ? slot0_s_wdata : time_max(rep_next_bound, rep_end);
        span_wdata  = span_read;
      end
      S_POST_WRITE: begin
        table_we    = post_ok;
        table_row   = out_count[work_port][0] ? ROW_SLOT1 : ROW_SLOT0;
        table_waddr = work_port;
        bound_wdata = posted_time;
        span_wdata  = head_span;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (slot0_we) slot0_s[slot0_waddr] <= slot0_s_wdata;
    if (slot1_we) slot1_s[work_port] <= head_s;
    if (last_we)  last_s[rep_q.port] <= rep_q.sched_time;
    if (table_we) begin
      bound_table[{table_row, table_waddr}] <= bound_wdata;
      span_table[{table_row, table_waddr}]  <= span_wdata;
    end
  end

  // Slip statistics per port, {SLIP_MAX, SLIP_SUM, SLIP_COUNT}, in LUT RAM. CLEAR writes
  // every row 16 times with the update of an all-zero report, with the count increment
  // held off, and register reads return zero until it is done.
  // The single read port goes to a register read in the cycle it answers, and the
  // engine takes its copy in one of the three cycles before APPLY. Responses are at
  // least two cycles apart, so one of them is always free.
  localparam int STATS_W = 32 + TIME_W + 32;

  (* ram_style = "distributed" *) logic [STATS_W-1:0] stats [NUM_PORTS];
  logic [STATS_W-1:0] stats_read;
  logic [PORT_W-1:0]  stats_raddr;
  logic               reg_stats_read, rep_stats_held, stats_copy;
  logic [31:0]        rep_old_count;
  logic               stats_we;
  logic [PORT_W-1:0]  stats_waddr;
  logic [STATS_W-1:0] stats_wdata;
  logic [PORT_W-1:0]  req_port;
  logic               stats_clear;

  assign stats_read  = stats[stats_raddr];
  assign stats_clear = stage == S_CLEAR;
  assign stats_copy  = (stage == S_REP_WAIT || stage == S_REP_SPAN || stage == S_REP_CALC)
                       && !rep_stats_held && !reg_stats_read;

  logic stats_zero;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) stats_zero <= 1'b1;
    else     stats_zero <= stats_clear;

  always_comb begin
    stats_we    = stats_clear || (stage == S_REP_APPLY && !rep_q.dropped && !rep_q.marker);
    stats_waddr = stats_clear ? clear_addr[PORT_W-1:0] : rep_q.port;
    stats_wdata[STATS_W-1 -: 32] = |rep_slip[TIME_W-1:32] ? '1
                                   : rep_slip[31:0] > rep_old_max ? rep_slip[31:0] : rep_old_max;
    stats_wdata[32 +: TIME_W]    = rep_old_sum + rep_slip;
    stats_wdata[31:0]            = rep_old_count + 32'(!stats_clear);
  end

  always_ff @(posedge clk)
    if (stats_we) stats[stats_waddr] <= stats_wdata;

  // ports other than the one being posted that share its group, taken with the port
  logic [NUM_PORTS-1:0] peer;

  always_ff @(posedge clk)
    if (stage == S_IDLE)
      for (int q = 0; q < NUM_PORTS; q++)
        peer[q] <= PORT_W'(q) != post_pick_q && group_map[2*q +: 2] == group_map[2*post_pick_q +: 2];

  always_comb
    for (int q = 0; q < NUM_PORTS; q++)
      peer_flags[q] = {peer[q] && !dropping[q] && out_count[q] == 2'd2,
                       peer[q] && !dropping[q] && out_count[q] != 2'd0, peer[q] && last_sent[q]};

  // Port choice for the next post, round robin. The choice is registered, so a post
  // starts only in the second IDLE cycle, when it reflects the last operation. A
  // marker at the FIFO head stops the port's posts until its report has taken it
  // out, so the posted entries always follow each other in the ring and a rewind
  // by their count lands on the first of them. The marker bit is registered once
  // more, because the FIFO's block RAM output is slow, and a port whose head has
  // just moved waits two cycles for that copy to show it. An entry written into
  // an empty FIFO gives its bit straight from the snoop, which the RAM output
  // shows only two cycles later.
  logic       post_start;
  logic       marker_held [NUM_PORTS];
  logic       marker_snooped [NUM_PORTS];
  logic [1:0] head_settle [NUM_PORTS];

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      marker_snooped[p] <= snoop[p] && !fifo_filled[p];
      if (snoop[p] && !fifo_filled[p]) marker_held[p] <= !snoop_frame[p];
      else if (!marker_snooped[p])     marker_held[p] <= head_marker[p];
    end
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      for (int p = 0; p < NUM_PORTS; p++) head_settle[p] <= 2'd2;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++)
        if (fifo_pop[p] || rewind[p] != '0 || ring_clear[p] || lost_busy[p]) head_settle[p] <= 2'd2;
        else if (head_settle[p] != '0) head_settle[p] <= head_settle[p] - 1'b1;
    end
  end

  assign post_start = any_post_q && idle_before && !ring_clear[post_pick_q];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++)
      can_post[p] = out_count[p] != 2'd2 && fifo_filled[p] && !post_valid[p] && !ring_clear[p]
                    && !lost_busy[p] && head_settle[p] == '0 && !marker_held[p];
    any_post  = 1'b0;
    post_pick = rr_next;
    for (int i = NUM_PORTS - 1; i >= 0; i--) begin
      if (can_post[rr_next + PORT_W'(i)]) begin
        any_post  = 1'b1;
        post_pick = rr_next + PORT_W'(i);
      end
    end
  end

  assign rep_ready = stage == S_IDLE;

  // A report reads its port's FIFO head from its arrival to CALC, and the walk of a
  // cleared port gives way to it. Posts of a port wait until its walk is done.
  always_comb
    for (int p = 0; p < NUM_PORTS; p++)
      head_needed[p] = (stage == S_IDLE && rep_valid && rep.port == PORT_W'(p))
                       || ((stage == S_REP_WAIT || stage == S_REP_SPAN) && rep_q.port == PORT_W'(p));

  always_comb
    for (int p = 0; p < NUM_PORTS; p++) ring_idle[p] = ring_level[p] == '0;

  // A report lowers the level by its entries, taken in CALC and never below
  // zero, as a report from before a mem flush's ring clear can still come in.
  // Only the snoops move the level between CALC and APPLY, and only upwards.
  logic       level_down [NUM_PORTS];
  logic [9:0] level_step;

  always_comb
    for (int p = 0; p < NUM_PORTS; p++)
      level_down[p] = stage == S_REP_APPLY && rep_q.port == PORT_W'(p) && !rep_q.marker;

  // A report of a drop run stands for the drop it names and the run entries
  // behind it in ring order. The port's posts beyond the first are taken back,
  // as for a drop after a sent frame, and the FIFO head then moves past the run.
  logic run_apply;

  assign run_apply = stage == S_REP_APPLY && rep_frame && rep_q.dropped && rep_q.run != '0;

  always_comb
    for (int p = 0; p < NUM_PORTS; p++)
      run_skip[p] = run_apply && rep_q.port == PORT_W'(p) ? rep_q.run : '0;

  // A dropped report means the port is down or dropping, which the rule lets no peer
  // wait for. The first one after a sent frame therefore takes back every post of the
  // group still waiting for its report, as each may count that port's unsent entries,
  // and the entries are posted again. Until the port reports a sent frame its posted
  // entries count neither as previous frame nor as peer. The entries taken back are
  // still in the snoop FIFO, which holds twice the entries that can be outstanding.
  logic rewind_group;

  assign rewind_group = stage == S_REP_APPLY && rep_frame && rep_q.dropped && !dropping[rep_q.port];

  always_comb
    for (int p = 0; p < NUM_PORTS; p++) begin
      rewind[p] = '0;
      if (rewind_group && group_map[2*p +: 2] == group_map[2*rep_q.port +: 2])
        rewind[p] = PORT_W'(p) == rep_q.port ? {1'b0, out_count[p][1]} : out_count[p];
      if (run_apply && PORT_W'(p) == rep_q.port)
        rewind[p] = {1'b0, out_count[p][1]};
    end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      fifo_pop[p] = 1'b0;
      if (stage == S_POST_WRITE && work_port == PORT_W'(p) && !abort) fifo_pop[p] = 1'b1;
      if (stage == S_REP_APPLY && rep_q.port == PORT_W'(p) && !abort && rep_unposted)
        fifo_pop[p] = 1'b1;
    end
  end

  // FIFO head of the port to post, taken in IDLE, or of the reported port, taken in WAIT
  always_ff @(posedge clk)
    if (stage == S_IDLE || stage == S_REP_WAIT)
      head_q <= read_data[stage == S_REP_WAIT ? rep_q.port : post_pick_q][HEAD_W-1:0];

  assign head_s    = head_q[WIRE_W +: TIME_W];
  assign head_span = frame_span(head_q[WIRE_W-1:0], stage == S_REP_SPAN ? port_gigabit[rep_q.port]
                                                                       : work_gigabit);

  // The flags are taken in MASK for every peer, as the peer scan reaches the later
  // ones only after a ring clear may have changed them.
  logic [2:0] pick_flags, pick_mask;

  assign pick_flags = stage == S_POST_MASK ? peer_flags[0] : peer_flags_held[pick_port];
  assign pick_mask  = pick_flags & peer_compare;

  // One selector serves the previous frame of the port to post, in IDLE, and the peers.
  // The latest valid entry wins, from slot 1 down to the last report. The report steps
  // read fixed rows instead.
  function automatic row_e latest_row(input logic [2:0] mask);
    return mask[2] ? ROW_SLOT1 : mask[1] ? ROW_SLOT0 : mask[0] ? ROW_LAST : ROW_NONE;
  endfunction

  row_e previous_row;

  always_comb begin
    previous_row = latest_row({out_count[post_pick_q][1] && !dropping[post_pick_q],
                               out_count[post_pick_q] != 2'd0 && !dropping[post_pick_q],
                               last_sent[post_pick_q]});
    bound_row = stage == S_IDLE ? previous_row : stage == S_REP_CALC ? ROW_SLOT1 : latest_row(pick_mask);
    span_row  = stage == S_REP_SPAN ? ROW_SLOT0 : stage == S_REP_APPLY ? ROW_SLOT1 : previous_row;
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      stage        <= S_CLEAR;
      rr_next      <= '0;
      any_post_q   <= 1'b0;
      post_pick_q  <= '0;
      idle_before  <= 1'b0;
      abort        <= 1'b0;
      rep_stats_held <= 1'b0;
      rep_unposted <= 1'b0;
      level_step   <= '0;
      clear_addr   <= '0;
      hist_rmw     <= '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        out_count[p]  <= '0;
        last_sent[p]  <= 1'b0;
        dropping[p]   <= 1'b0;
        ring_level[p] <= '0;
        watermark[p]  <= '0;
        post_valid[p] <= 1'b0;
        report_epoch[p] <= '0;
      end
    end else begin

      // snooped levels and marks
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (!time_ok) watermark[p] <= '0;
        else if (wm_valid[p]) watermark[p] <= wm_value[p];
        if (post_valid[p] && post_ready[p]) post_valid[p] <= 1'b0;
        if (ring_clear[p]) begin
          ring_level[p] <= '0;
          out_count[p]  <= '0;
          last_sent[p]  <= 1'b0;
          dropping[p]   <= 1'b0;
          post_valid[p] <= 1'b0;
          report_epoch[p] <= '0;
        end else begin
          ring_level[p] <= ring_level[p] + 10'(snoop_frame[p]) - (level_down[p] ? level_step : 10'd0);
        end
      end

      any_post_q  <= any_post;
      post_pick_q <= post_pick;

      idle_before <= stage == S_IDLE;
      if (stage == S_IDLE) abort <= 1'b0;
      else if (ring_clear[stage >= S_POST_READ ? work_port : rep_q.port]) abort <= 1'b1;

      // histogram read-modify-write runs beside the engine
      if (hist_rmw != 2'd0) hist_rmw <= hist_rmw + 1'b1;

      // statistics copy for the report
      if (stage == S_IDLE) rep_stats_held <= 1'b0;
      if (stats_copy) rep_stats_held <= 1'b1;

      case (stage)
        S_CLEAR: begin
          clear_addr <= clear_addr + 1'b1;
          if (&clear_addr) stage <= S_IDLE;
        end

        S_IDLE: begin
          if (rep_valid) begin
            stage <= S_REP_WAIT;
          end else if (post_start) begin
            rr_next <= post_pick_q + 1'b1;
            stage   <= S_POST_READ;
          end
        end

        // The FIFO read of IDLE sees a pop made in the cycle before, and its data is
        // copied to the head register here.
        S_REP_WAIT: stage <= S_REP_SPAN;

        S_REP_SPAN: stage <= S_REP_CALC;

        S_REP_CALC: begin
          rep_unposted   <= out_count[rep_q.port] == 2'd0 && fifo_filled[rep_q.port];
          level_step     <= ring_level[rep_q.port] > 10'(rep_q.run) ? 10'(rep_q.run) + 10'd1 : ring_level[rep_q.port];
          stage          <= S_REP_APPLY;
`ifndef SYNTHESIS
          if (rep_ok && rep_q.marker != (out_count[rep_q.port] == 2'd0 && fifo_filled[rep_q.port]
                                         && head_marker[rep_q.port]))
            $error("slip_loop: port %0d report of a marker and the FIFO head disagree", rep_q.port);
`endif
        end

        S_REP_APPLY: begin
          if (rep_frame) begin
            if (out_count[rep_q.port] != 2'd0) out_count[rep_q.port] <= out_count[rep_q.port] - 1'b1;
            last_sent[rep_q.port] <= !rep_q.dropped;
            dropping[rep_q.port]  <= rep_q.dropped;
            report_epoch[rep_q.port] <= rep_q.epoch;
          end

          if (!rep_q.dropped && !rep_q.marker) hist_rmw <= 2'd1;
          stage <= S_IDLE;
        end

        S_POST_READ:  stage <= S_POST_MASK;
        S_POST_MASK:  stage <= S_POST_PICK;

        S_POST_PICK, S_POST_MAX1, S_POST_MAX2, S_POST_MAX3: stage <= stage_e'(stage + 1'b1);

        S_POST_GRID:  stage <= S_POST_PAD;
        S_POST_PAD:   stage <= S_POST_WRITE;

        S_POST_WRITE: begin
          if (post_ok) begin
            post_valid[work_port] <= 1'b1;
            out_count[work_port]  <= out_count[work_port] + 1'b1;
          end
          stage <= S_IDLE;
        end

        default: stage <= S_IDLE;
      endcase

      for (int p = 0; p < NUM_PORTS; p++)
        if (rewind[p] != 2'd0 && !ring_clear[p]) out_count[p] <= '0;

      for (int p = 0; p < NUM_PORTS; p++)
        if (!time_ok) last_sent[p] <= 1'b0;
    end
  end

  // Engine data path. Each register here is written by an earlier step of the same
  // report or post before it is read, so it carries no reset.
  always_ff @(posedge clk) begin
    // span of the frame before the next post, read in IDLE with its bound
    prev_span <= span_read;

    if (hist_rmw == 2'd2) hist_count <= hist_q + 1'b1;

    // peer scan, which starts from the end of the previous frame
    compare_port <= stage == S_IDLE ? '0
                  : stage == S_REP_SPAN || stage == S_REP_CALC ? rep_q.port : compare_port + 1'b1;
    pick_port    <= stage == S_POST_READ ? '0 : stage == S_REP_SPAN ? rep_q.port : pick_port + 1'b1;
    peer_compare <= {slot1_s[compare_port] < head_s, slot0_s[compare_port] < head_s,
                     last_s[compare_port] < head_s};
    peer_bound   <= stage == S_POST_READ ? peer_bound + TIME_W'(prev_span) : bound_read;

    // report: end of frame and the next entry's bound, both taken in CALC
    rep_end        <= rep_q.launch_time + TIME_W'(rep_span);
    rep_next_bound <= bound_read;

    // CLEAR zeroes these instead of the domain reset, one cycle late from a registered
    // copy, so only the first writes to a statistics row see older values.
    if (stats_zero) begin
      rep_slip      <= '0;
      rep_old_sum   <= '0;
      rep_old_max   <= '0;
      rep_old_count <= '0;
    end else begin
      if (stage == S_REP_CALC) rep_slip <= rep_diff[TIME_W] ? '0 : rep_diff[TIME_W-1:0];
      if (stats_copy) begin
        rep_old_max   <= stats_read[STATS_W-1 -: 32];
        rep_old_sum   <= stats_read[32 +: TIME_W];
        rep_old_count <= stats_read[31:0];
      end
    end

    case (stage)
      S_IDLE: begin
        if (rep_valid) begin
          rep_q <= rep;
        end else if (post_start) begin
          work_port    <= post_pick_q;
          work_gigabit <= port_gigabit[post_pick_q];
        end
      end

      // The report carries no wire length, so the span comes from our own copy of
      // the entry, posted or still at the FIFO head.
      S_REP_SPAN: rep_span <= out_count[rep_q.port] != 2'd0 ? span_read
                              : head_span;

      S_REP_APPLY: if (!rep_q.dropped && !rep_q.marker) hist_rmw_addr <= {rep_q.port, hist_bin(rep_slip[TIME_W-1:3])};

      // post: the entry, then the previous end and one peer per cycle into the maximum
      S_POST_READ: work_time <= head_s;

      S_POST_MASK: begin
        work_time       <= time_max(work_time, peer_bound);
        peer_flags_held <= peer_flags;
      end

      S_POST_PICK, S_POST_MAX1, S_POST_MAX2, S_POST_MAX3: work_time <= time_max(work_time, peer_bound);

      S_POST_GRID: begin
        grid_nibbles <= nibble_sum(work_time);
        grid_pad     <= {3'b0, 3'd0 - work_time[2:0]};
      end

      S_POST_PAD: if (!work_gigabit) grid_pad <= slow_grid_pad(mod5(grid_nibbles), work_time[2:0]);

      S_POST_WRITE: begin
        if (post_ok) begin
          post[work_port].ring_index  <= RING_PTR_W'(fifo_rd[work_port] - fifo_base[work_port]);
          post[work_port].posted_time <= posted_time;
          post[work_port].epoch       <= report_epoch[work_port];
        end
      end

      default: ;
    endcase
  end

  // histogram memory, shared between the counter updates and register reads

  logic [PORT_W-1:0] reg_req_port;
  logic [3:0]        reg_req_bin;

  assign hist_read  = hist_rmw == 2'd1 || reg_hist_read;
  assign hist_raddr = hist_rmw == 2'd1 ? hist_rmw_addr : {reg_req_port, reg_req_bin};
  assign hist_write = stage == S_CLEAR || hist_rmw == 2'd3;
  assign hist_waddr = stage == S_CLEAR ? clear_addr : hist_rmw_addr;

  always_ff @(posedge clk) begin
    if (hist_write) hist[hist_waddr] <= stage == S_CLEAR ? '0 : hist_count;
    if (hist_read) hist_q <= hist[hist_raddr];
  end

  // register window

  /* verilator lint_off UNUSEDSIGNAL */
  reg_req_t    req_q;             // every register here is read-only
  /* verilator lint_on UNUSEDSIGNAL */
  logic        req_pending;
  logic [31:0] hi_latch;

  logic        port_read, hist_read_req;   // decoded as the request is taken
  logic [5:0]  req_offset;

  assign req_port     = req_q.addr[7:6];
  assign req_offset   = req_q.addr[5:0];
  assign reg_req_port = req_port;
  assign reg_req_bin  = req_q.addr[5:2];

  assign reg_stats_read = req_pending && !reg_hist_wait && port_read;
  assign stats_raddr    = reg_stats_read ? req_port : rep_q.port;

  // A histogram read waits for a cycle in which the counter update is not reading.
  assign reg_hist_read = req_pending && !reg_hist_wait && hist_read_req
                         && stage != S_CLEAR && hist_rmw != 2'd1;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      req_pending    <= 1'b0;
      reg_hist_wait  <= 1'b0;
      hi_latch       <= '0;
      reg_resp_valid <= 1'b0;
      reg_resp       <= '0;
    end else begin
      reg_resp_valid <= 1'b0;

      if (reg_valid) req_pending <= 1'b1;

      if (reg_hist_read) reg_hist_wait <= 1'b1;

      if (req_pending && reg_hist_wait) begin
        reg_resp_valid <= 1'b1;
        reg_resp.error <= 1'b0;
        reg_resp.rdata <= hist_q;
        req_pending    <= 1'b0;
        reg_hist_wait  <= 1'b0;
      end else if (req_pending && !hist_read_req) begin
        reg_resp_valid <= 1'b1;
        reg_resp.error <= 1'b0;
        reg_resp.rdata <= '0;
        req_pending    <= 1'b0;
        if (!port_read) begin
          reg_resp.error <= 1'b1;
        end else begin
          case (req_offset)
            6'h00: reg_resp.rdata <= 32'(ring_level[req_port]);
            6'h08: begin
              reg_resp.rdata <= watermark[req_port][31:0];
              hi_latch       <= watermark[req_port][63:32];
            end
            6'h0C: reg_resp.rdata <= hi_latch;
            6'h10: if (!stats_clear) reg_resp.rdata <= stats_read[STATS_W-1 -: 32];
            6'h18: begin
              if (!stats_clear) reg_resp.rdata <= stats_read[32 +: 32];
              hi_latch <= stats_clear ? '0 : stats_read[64 +: 32];
            end
            6'h1C: reg_resp.rdata <= hi_latch;
            6'h20: if (!stats_clear) reg_resp.rdata <= stats_read[31:0];
            default: reg_resp.error <= 1'b1;
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid) begin
      req_q         <= reg_req;
      port_read     <= !reg_req.write && reg_req.addr[19:8] == 12'h101;
      hist_read_req <= !reg_req.write && reg_req.addr[19:8] == 12'h110;
    end
  end

endmodule
