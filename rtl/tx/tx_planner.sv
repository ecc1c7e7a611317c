// Launch planner: the arbiter, every port's copy and the launch reports, in one region.
// Each port's copy takes the port's words through a link of fixed depth and
// sends its decisions back the same way, so the arbiter's single-cycle loop
// never leaves this block. Reports are collected here by a turn over the
// ports and cross to the scheduler through one dual-clock FIFO.
module tx_planner
  import jcr_pkg::*;
#(
  parameter int                KEY_W = TIME_W + RANK_W,
  parameter logic [TICK_W-1:0] DECIDE_START = TICK_W'(6),
  parameter logic [TICK_W-1:0] FAR_START    = TICK_W'(9),
  parameter logic [TICK_W-1:0] EARLY_START  = TICK_W'(2609)
) (
  input  logic                  clk_sched,
  input  logic                  rst_sched,
  input  logic                  post_valid      [NUM_PORTS],
  output logic                  post_ready      [NUM_PORTS],
  input  launch_post_t          post            [NUM_PORTS],
  output logic                  rep_valid,
  input  logic                  rep_ready,
  output launch_report_t        rep,

  input  logic                  clk_tx,
  input  logic                  rst_tx,
  input  logic                  rst_time,
  input  logic                  flush,
  input  logic [7:0]            group_map,
  input  logic                  time_load,
  input  logic [TICK_W-1:0]     decide_load,
  input  logic [TICK_W-1:0]     far_load,
  input  logic [TICK_W-1:0]     early_load,
  input  logic [NUM_PORTS-1:0]  time_valid,
  input  logic [LOADS_W-1:0]    time_loads,
  input  logic [NUM_PORTS-1:0]  next_on_grid,
  input  logic [NUM_PORTS-1:0]  gigabit,

  input  port_word_t            port_in         [NUM_PORTS],
  output decision_t             decision        [NUM_PORTS],

  output logic [NUM_PORTS-1:0]  launch_pulse,
  output logic [NUM_PORTS-1:0]  sent_event,
  output logic [11:0]           sent_bytes      [NUM_PORTS],
  output logic [NUM_PORTS-1:0]  short_gap_event,
  output logic [NUM_PORTS-1:0]  dropped_event,
  output logic [NUM_PORTS-1:0]  pause_event,
  output logic [NUM_PORTS-1:0]  late_event,
  output logic [1:0]            status          [NUM_PORTS],
  output logic [NUM_PORTS-1:0]  link_event
);

  // reset copies
  logic rst_tx_local, rst_sched_local;

  reset_copy tx_reset    (.clk(clk_tx),    .rst_in(rst_tx),    .rst_out(rst_tx_local));
  reset_copy sched_reset (.clk(clk_sched), .rst_in(rst_sched), .rst_out(rst_sched_local));

  // arbiter
  logic [KEY_W-1:0]     head_key [NUM_PORTS], second_key [NUM_PORTS], third_key [NUM_PORTS];
  logic [KEY_W-1:0]     mark_key [NUM_PORTS];
  logic [2:0]           queue_count [NUM_PORTS], version_now [NUM_PORTS], version_keys [NUM_PORTS];
  logic [NUM_PORTS-1:0] filled_empty, due_sent, posted_next, leave_recent, rejoin_dropping, marked_any;
  logic [NUM_PORTS-1:0] head_passed, head_marker, second_marker;
  logic [NUM_PORTS-1:0] down, down_next, drop_ready, launch, port_launch, port_launch_wide;
  logic                 port_rep_valid [NUM_PORTS];
  logic [NUM_PORTS-1:0] port_rep_valid_bits, port_rep_ready;
  launch_report_t       port_rep [NUM_PORTS];

  tx_arbiter #(.KEY_W(KEY_W)) arbiter (
    .clk(clk_tx), .rst(rst_tx), .group_map(group_map),
    .head_key(head_key), .second_key(second_key), .third_key(third_key), .mark_key(mark_key),
    .queue_count(queue_count), .version_now(version_now), .version_keys(version_keys),
    .filled_empty(filled_empty), .due_sent(due_sent), .posted_next(posted_next),
    .leave_recent(leave_recent), .rejoin_dropping(rejoin_dropping), .marked_any(marked_any),
    .head_passed(head_passed), .head_marker(head_marker), .second_marker(second_marker), .down(down), .down_next(down_next), .drop_ready(drop_ready),
    .launch(launch), .port_launch(port_launch), .port_launch_wide(port_launch_wide)
  );

  assign launch_pulse = launch;

  // Group epochs. Every port keeps an epoch of its own and steps it with an
  // event of any port of its group. The loop learns each port's epoch from
  // that port's reports only, so the ports of a group need not count alike.
  logic [NUM_PORTS-1:0] epoch_event, epoch_step;
  logic [NUM_PORTS-1:0] epoch_group [NUM_PORTS];

  always_ff @(posedge clk_tx or posedge rst_tx_local) begin
    if (rst_tx_local) begin
      for (int p = 0; p < NUM_PORTS; p++) epoch_group[p] <= NUM_PORTS'(1) << p;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++)
        for (int q = 0; q < NUM_PORTS; q++)
          epoch_group[p][q] <= group_map[2*q +: 2] == group_map[2*p +: 2];
    end
  end

  always_comb
    for (int p = 0; p < NUM_PORTS; p++) epoch_step[p] = |(epoch_event & epoch_group[p]);

  // port copies
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_plan
    tx_plan_port #(.PORT(2'(p)), .KEY_W(KEY_W), .DECIDE_START(DECIDE_START), .FAR_START(FAR_START),
                   .EARLY_START(EARLY_START)) plan (
      .clk_sched(clk_sched), .rst_sched(rst_sched),
      .post_valid(post_valid[p]), .post_ready(post_ready[p]), .post(post[p]),
      .clk_tx(clk_tx), .rst_tx(rst_tx), .flush(flush),
      .rst_time(rst_time), .time_load(time_load), .decide_load(decide_load), .far_load(far_load),
      .early_load(early_load),
      .next_on_grid(next_on_grid[p]), .time_valid(time_valid[p]), .time_loads(time_loads),
      .gigabit(gigabit[p]),
      .port_in(port_in[p]), .decision(decision[p]),
      .head_key(head_key[p]), .second_key(second_key[p]), .third_key(third_key[p]), .mark_key(mark_key[p]),
      .queue_count(queue_count[p]), .version_now(version_now[p]), .version_keys(version_keys[p]),
      .filled_empty(filled_empty[p]), .due_sent(due_sent[p]), .posted_next(posted_next[p]),
      .leave_recent(leave_recent[p]), .rejoin_dropping(rejoin_dropping[p]), .marked_any(marked_any[p]),
      .head_passed(head_passed[p]), .head_marker(head_marker[p]), .second_marker(second_marker[p]), .down(down[p]), .down_next(down_next[p]), .drop_ready(drop_ready[p]),
      .launch(port_launch[p]), .launch_wide(port_launch_wide[p]),
      .epoch_event(epoch_event[p]), .epoch_step(epoch_step[p]),
      .rep_valid(port_rep_valid[p]), .rep_ready(port_rep_ready[p]), .rep(port_rep[p]),
      .sent_event(sent_event[p]), .sent_bytes(sent_bytes[p]), .short_gap_event(short_gap_event[p]),
      .dropped_event(dropped_event[p]), .pause_event(pause_event[p]), .late_event(late_event[p]),
      .status(status[p]), .link_event(link_event[p])
    );

    assign port_rep_valid_bits[p] = port_rep_valid[p];
  end

  // Launch reports are collected by a turn that visits one port a cycle, into a
  // four-entry queue in front of the crossing. A grant is given only while two
  // entries are free without this cycle's pop, so neither the crossing's ready
  // nor a priority search across the ports lies on the path. The crossing's
  // ready arrives late, so the count is worked out for both of its values and
  // ready picks one in the last LUT.
  // While the crossing is down the queue empties without writing it, so the
  // reports made before a sched reset are dropped with the crossing's own
  // contents. The crossing stays down until the scheduler's reset has ended and
  // the handshake has run, at least 1.28 us, and the queues drain in about 35
  // cycles, so none of them is left when the crossing comes up. No report is
  // made meanwhile, because the ring link is down as well and keeps every port
  // in restart.
  logic                 report_ready, report_pop, report_moved, report_any;
  logic                 report_link_up, report_leaves;
  logic [NUM_PORTS-1:0] report_grant;
  logic [1:0]           report_turn, report_head, report_tail;
  logic [2:0]           report_count, count_kept, count_popped, count_next;
  launch_report_t       report_queue [4];

  assign port_rep_ready = report_grant;
  assign report_moved   = |(report_grant & port_rep_valid_bits);
  assign report_leaves  = report_ready || !report_link_up;
  assign report_pop     = report_any && report_leaves;
  assign count_kept     = report_count + 3'(report_moved);
  assign count_popped   = count_kept - 3'(report_any);
  assign count_next     = report_leaves ? count_popped : count_kept;

  always_ff @(posedge clk_tx or posedge rst_tx_local) begin
    if (rst_tx_local) begin
      report_grant <= '0;
      report_turn  <= '0;
      report_count <= '0;
      report_any   <= 1'b0;
      report_head  <= '0;
      report_tail  <= '0;
    end else begin
      report_turn  <= report_turn + 1'b1;
      report_grant <= report_count + 3'(report_moved) < 3'd3 ? NUM_PORTS'(1) << report_turn : '0;
      report_count <= count_next;
      report_any   <= count_next != 3'd0;
      if (report_pop) report_head <= report_head + 1'b1;
      if (report_moved) report_tail <= report_tail + 1'b1;
    end
  end

  // Five copies of the turn select the report, each for about thirty bits,
  // because a single select would reach every bit of all four ports.
  logic [1:0]     report_select [5];
  launch_report_t report_in;

  for (genvar i = 0; i < 5; i++) begin : g_select
    (* keep *) always_ff @(posedge clk_tx or posedge rst_tx_local)
      if (rst_tx_local) report_select[i] <= '0;
      else        report_select[i] <= report_turn;
  end

  launch_report_t report_part [5];

  always_comb begin
    for (int i = 0; i < 5; i++) report_part[i] = port_rep[report_select[i]];
    report_in             = report_part[0];
    report_in.sched_time  = {report_part[2].sched_time[63:32], report_part[1].sched_time[31:0]};
    report_in.launch_time = {report_part[4].launch_time[63:32], report_part[3].launch_time[31:0]};
  end

  // The queue is circular, so a pop moves one pointer and no data. The slot
  // at the tail is written in every cycle and kept by moving the tail. The
  // grant holds the count at three or less, so that slot is never one in use,
  // and a write with the queue empty reaches the crossing only once the count
  // shows it. This keeps the collect decision off the LUT RAM's enables.
  always_ff @(posedge clk_tx) report_queue[report_tail] <= report_in;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH($bits(launch_report_t)), .ADDR_W(4)) report_fifo (
    .wr_clk(clk_tx), .wr_rst(rst_tx_local),
    .wr_valid(report_any), .wr_ready(report_ready), .wr_data(report_queue[report_head]), .wr_level(),
    .rd_clk(clk_sched), .rd_rst(rst_sched_local),
    .rd_valid(rep_valid), .rd_ready(rep_ready), .rd_data(rep),
    .link_up_wr(report_link_up), .link_up_rd()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
