// Random co-simulation of tx_plan_port against its earlier form
module tb_port_equiv;
  import jcr_pkg::*;

  localparam int KEY_W = TIME_W + RANK_W;

  // Drop lead of the current form, in ticks. The earlier form takes the early
  // load only when it has that input, and keeps its own lead otherwise.
`ifndef DROP_LEAD
  `define DROP_LEAD 2600
`endif
  localparam logic [TICK_W-1:0] EARLY_START = TICK_W'(9 + `DROP_LEAD);

  logic clk_tx = 1'b0, clk_sched = 1'b0;

  always #4 clk_tx = !clk_tx;
  always #6 clk_sched = !clk_sched;

  // inputs, shared by both forms
  logic         rst_tx = 1'b1, rst_sched = 1'b1, rst_time = 1'b1, flush = 1'b0;
  logic         time_load = 1'b0, time_valid = 1'b0, next_on_grid = 1'b1, gigabit = 1'b1;
  logic [TICK_W-1:0] decide_load = '0, far_load = '0, early_load = '0;
  logic         post_valid = 1'b0, rep_ready = 1'b0, launch = 1'b0, epoch_step = 1'b0;
  launch_post_t post = '0;
  port_word_t   port_in = '0;

  // outputs of each form
  typedef struct packed {
    logic                 post_ready;
    decision_t            decision;
    logic [KEY_W-1:0]     head_key, second_key, mark_key;
    logic [2:0]           queue_count, version_now, version_keys;
    logic [13:0]          flags;
    logic                 rep_valid;
    launch_report_t       rep;
    logic                 sent_event;
    logic [11:0]          sent_bytes;
    logic [5:0]           events;
    logic [1:0]           status;
  } outputs_t;

  outputs_t after_out, before_out;

  `define PORT_INSTANCE(MODULE, PARAMS, NAME, OUT, EARLY) \
    MODULE #(.PORT(2'd1) PARAMS) NAME ( \
      .clk_sched(clk_sched), .rst_sched(rst_sched), .post_valid(post_valid), .post_ready(OUT.post_ready), .post(post), \
      .clk_tx(clk_tx), .rst_tx(rst_tx), .flush(flush), .rst_time(rst_time), .time_load(time_load), \
      .decide_load(decide_load), .far_load(far_load), .next_on_grid(next_on_grid), .time_valid(time_valid), \
      .gigabit(gigabit), .port_in(port_in), .decision(OUT.decision), \
      .head_key(OUT.head_key), .second_key(OUT.second_key), .mark_key(OUT.mark_key), \
      .queue_count(OUT.queue_count), .version_now(OUT.version_now), .version_keys(OUT.version_keys), \
      .filled_empty(OUT.flags[0]), .due_sent(OUT.flags[1]), .posted_next(OUT.flags[2]), \
      .leave_recent(OUT.flags[3]), .rejoin_dropping(OUT.flags[4]), .marked_any(OUT.flags[5]), \
      .down(OUT.flags[6]), .down_next(OUT.flags[7]), .drop_ready(OUT.flags[9]), \
      .head_passed(OUT.flags[10]), .head_marker(OUT.flags[11]), \
      .launch(launch), .launch_wide(launch), .epoch_event(OUT.events[5]), .epoch_step(epoch_step), \
      .rep_valid(OUT.rep_valid), .rep_ready(rep_ready), .rep(OUT.rep), \
      .sent_event(OUT.sent_event), .sent_bytes(OUT.sent_bytes), .short_gap_event(OUT.events[0]), \
      .dropped_event(OUT.events[1]), .pause_event(OUT.events[2]), .late_event(OUT.events[3]), \
      .status(OUT.status), .link_event(OUT.events[4]) EARLY \
    );

  `define EARLY_PARAMS , .EARLY_START(EARLY_START)
  `define EARLY_PORT   , .early_load(early_load)

  // The report room output of earlier forms is left open, as the due test
  // that takes the room is compared anyway.
`ifdef BEFORE_REPORT_ROOM
  `define ROOM_PORT , .report_room()
`else
  `define ROOM_PORT
`endif

  `PORT_INSTANCE(tx_plan_port, `EARLY_PARAMS, after_form, after_out, `EARLY_PORT)
`ifdef BEFORE_EARLY_LOAD
  `PORT_INSTANCE(tx_plan_port_before, `EARLY_PARAMS, before_form, before_out, `EARLY_PORT `ROOM_PORT)
`else
  `PORT_INSTANCE(tx_plan_port_before, , before_form, before_out, `ROOM_PORT)
`endif

  assign after_out.flags[13:12]  = '0;
  assign before_out.flags[13:12] = '0;
  assign after_out.flags[8]      = 1'b0;
  assign before_out.flags[8]     = 1'b0;

  // stimulus
  int unsigned cycles, mismatches, launches, short_gaps, tx_resets, reports, pauses, drops;
  int unsigned reset_left, flush_left, time_left, limit;
  longint unsigned now;
  logic [15:0] retired = '0;

  function automatic bit chance(int unsigned one_in);
    return $urandom_range(one_in - 1) == 0;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", limit)) limit = 200000;
    now = 0;
    repeat (8) @(negedge clk_tx);
    rst_time = 1'b0;
    rst_sched = 1'b0;
    rst_tx = 1'b0;
    time_valid = 1'b1;
    gigabit = $urandom_range(1);

    while (cycles < limit) begin
      @(negedge clk_tx);
      cycles++;
      now++;

      // resets, flushes and time loads
      if (reset_left != 0) reset_left--;
      else if (chance(4000)) begin reset_left = $urandom_range(12, 3); tx_resets++; end
      rst_tx = reset_left != 0;
      if (flush_left != 0) flush_left--;
      else if (chance(6000)) flush_left = $urandom_range(12, 1);
      flush = flush_left != 0;
      rst_sched = chance(20000);
      if (time_left != 0) time_left--;
      else if (chance(15000)) begin
        time_left = $urandom_range(6, 2);
        // Half of the loads jump to just below a multiple of 2^44 ns, so the
        // upper bits of the times and of their split sums carry.
        if (chance(2)) now = (longint'($urandom_range(1 << 18, 1)) << 41) - longint'($urandom_range(2000));
      end
      time_valid = time_left == 0;
      time_load = time_left == 1;
      decide_load = TICK_W'(now + 6);
      far_load = TICK_W'(now + 9);
      early_load = TICK_W'(now + 9 + `DROP_LEAD);
      next_on_grid = !chance(8);
      if (chance(50000)) gigabit = !gigabit;

      // port words
      port_in = '0;
      port_in.entry_valid = chance(12);
      port_in.entry.sched_time = {now + $urandom_range(40), 3'(0)} + TIME_W'($urandom_range(1));
      port_in.entry.rank = RANK_W'($urandom_range(3));
      port_in.entry.stream = STREAM_W'($urandom_range(7));
      port_in.entry.flags = 8'($urandom_range(255));
      port_in.entry.ring_index = RING_PTR_W'(now);
      port_in.entry.lines = 6'($urandom_range(3));
      port_in.entry.wire_bytes = 12'($urandom_range(84, 64));
      port_in.entry.length = LEN_W'($urandom_range(64, 60));
      port_in.mark_valid = chance(40);
      port_in.mark = {now + $urandom_range(40), 3'(0)};
      port_in.restart = chance(30000);
      port_in.phys_up = !chance(30) || !port_in.phys_up;
      if (chance(40000)) port_in.phys_up = 1'b0;
      else port_in.phys_up = 1'b1;
      retired = retired + 16'($urandom_range(1));
      port_in.lines_retired = retired;
      port_in.pause_valid = chance(3000);
      port_in.pause_quanta = chance(3) ? 16'd0 : 16'($urandom_range(4));
      pauses += port_in.pause_valid;

      // Launches follow the earlier form's due heads, as the arbiter would.
      launch = before_out.flags[1] && !chance(4);
      epoch_step = chance(3000);
      launches += launch;
      drops += before_out.flags[9] && !launch;
      rep_ready = !chance(3);
      reports += before_out.rep_valid && rep_ready;
      short_gaps += before_out.events[0];
    end

    $display("cycles %0d, launches %0d, drops %0d, reports %0d, short gaps %0d, tx resets %0d, pauses %0d, mismatches %0d",
             cycles, launches, drops, reports, short_gaps, tx_resets, pauses, mismatches);
    if (mismatches == 0 && launches > limit / 500 && reports > limit / 200 && short_gaps > 0 && tx_resets > 10)
      $display("PASS tx_plan_port equivalence");
    else
      $display("FAIL tx_plan_port equivalence");
    $finish;
  end

  always @(posedge clk_sched) begin
    post_valid <= chance(10);
    // Most posts carry the port's current group epoch, the rest any epoch.
    post <= '{ring_index: RING_PTR_W'($urandom_range(511)), posted_time: {now + $urandom_range(30), 3'(0)},
              epoch: chance(4) ? GROUP_EPOCH_W'($urandom) : before_form.epoch};
  end

  // Compare every output just before each tx edge. The report word is
  // compared only while it is valid, as the collecting turn takes no other.
  outputs_t after_seen, before_seen;

  always_comb begin
    after_seen  = after_out;
    before_seen = before_out;
    if (!before_out.rep_valid) begin
      after_seen.rep  = '0;
      before_seen.rep = '0;
    end
  end

  always @(negedge clk_tx) begin
    if (after_seen !== before_seen) begin
      mismatches++;
      if (mismatches <= 5) $display("mismatch at cycle %0d: after %h before %h", cycles, after_out, before_out);
    end
  end

endmodule
