// Transmit side of the tester: time base, launch arbiter and four ports.
// We take each decision LEAD cycles ahead of its launch time, and every port's
// launch command passes the same number of registers to its MAC, so launches
// decided together leave together.
module tx_top
  import jcr_pkg::*;
(
  input  logic                  clk_tx,
  input  logic                  rst_tx,
  input  logic                  rst_time,

  input  logic                  reg_valid,
  input  reg_req_t              reg_req,
  output logic                  reg_resp_valid,
  output reg_resp_t             reg_resp,

  output logic [TICK_W-1:0]     tick,
  output logic                  time_valid,

  input  logic                  clk_sched,
  input  logic                  rst_sched,
  input  logic                  ring_wr_valid   [NUM_PORTS],
  input  logic                  ring_wr_epoch   [NUM_PORTS],
  input  ring_entry_t           ring_wr_entry   [NUM_PORTS],
  output logic                  ring_up         [NUM_PORTS],
  output logic                  ring_epoch      [NUM_PORTS],
  output logic [RING_PTR_W:0]   ring_freed      [NUM_PORTS],
  input  logic                  wm_valid        [NUM_PORTS],
  input  logic [TIME_W-1:0]     wm_value        [NUM_PORTS],
  input  logic                  post_valid      [NUM_PORTS],
  output logic                  post_ready      [NUM_PORTS],
  input  launch_post_t          post            [NUM_PORTS],
  output logic                  rep_valid,
  input  logic                  rep_ready,
  output launch_report_t        rep,
  input  logic                  any_enabled,
  input  logic [7:0]            group_map,

  input  logic                  flush,

  output logic                  line_req_valid      [NUM_PORTS],
  input  logic                  line_req_ready      [NUM_PORTS],
  output logic [20:0]           line_req_line       [NUM_PORTS],
  output logic [1:0]            line_req_first_unit [NUM_PORTS],
  output logic [1:0]            line_req_unit_count [NUM_PORTS],
  output logic [9:0]            line_req_buf_unit   [NUM_PORTS],
  output logic [4:0]            line_req_slot       [NUM_PORTS],

  input  logic                  clk_mem,
  input  logic                  rst_mem,
  input  logic                  buf_wr_en       [NUM_PORTS],
  input  logic [11:0]           buf_wr_addr     [NUM_PORTS],
  input  logic [31:0]           buf_wr_data     [NUM_PORTS],
  input  logic                  line_retired    [NUM_PORTS],

  input  logic                  clk_rx          [NUM_PORTS],
  input  logic                  rst_rx          [NUM_PORTS],
  input  logic                  link_up         [NUM_PORTS],
  input  logic                  rx_gigabit      [NUM_PORTS],
  input  logic                  pause_valid     [NUM_PORTS],
  input  logic [15:0]           pause_quanta    [NUM_PORTS],
  input  logic                  rx_clock_present [NUM_PORTS],

  output logic                  rgmii_txc       [NUM_PORTS],
  output logic                  rgmii_tx_ctl    [NUM_PORTS],
  output logic [3:0]            rgmii_txd       [NUM_PORTS],

  output logic [NUM_PORTS-1:0]  port_gigabit,

  output logic                  launch_pulse    [NUM_PORTS],
  output logic                  pause_applied   [NUM_PORTS],
  output logic                  link_event      [NUM_PORTS]
);

  localparam int LEAD  = 4;
  localparam int KEY_W = TIME_W + 10;

  // static configuration from sched
  logic       any_enabled_tx;
  logic [7:0] group_map_tx;

  sync_bits #(.WIDTH(9)) config_sync (
    .clk(clk_tx), .rst(rst_tx), .d({any_enabled, group_map}), .q({any_enabled_tx, group_map_tx})
  );

  logic flush_tx;
  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) flush_sync (.clk(clk_tx), .rst(rst_tx), .d(flush), .q(flush_tx));

  // Time base. It takes rst_time, asserted only at power-up and PLL lock, so a
  // tx soft reset leaves it running. Leaving reset is handled as a load of 0.
  logic              time_load;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TIME_W-1:0] time_set;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TIME_W-1:0] now_ns;
  logic [1:0]        freeze;
  logic [5:0]        settle;
  logic [2:0]        phase;
  logic [TICK_W-1:0] tick_next;

  always_comb begin
    if (time_load)       tick_next = time_set[TIME_W-1:3];
    else if (freeze != 0) tick_next = tick;
    else                 tick_next = tick + 1'b1;
  end

  // The phase within the 40 ns grid is tick mod 5, and 16 mod 5 is 1, so the
  // hex digits of a loaded value are summed while the count is held. The sum
  // is reduced mod 5 by table in two registered steps, which the three frozen
  // cycles allow.
  function automatic logic [191:0] mod5_table();
    for (int i = 0; i < 64; i++) mod5_table[3*i +: 3] = 3'(i % 5);
  endfunction

  localparam logic [191:0] MOD5 = mod5_table();

  logic [5:0] digit_part [4];
  logic [2:0] digit_mod [4];
  logic [5:0] digit_total;
  logic [2:0] digit_phase;

  always_comb begin
    for (int g = 0; g < 3; g++)
      digit_part[g] = 6'(tick[16*g +: 4]) + 6'(tick[16*g+4 +: 4]) + 6'(tick[16*g+8 +: 4]) + 6'(tick[16*g+12 +: 4]);
    digit_part[3] = 6'(tick[48 +: 4]) + 6'(tick[52 +: 4]) + 6'(tick[56 +: 4]) + 6'(tick[TICK_W-1:60]);
  end

  always_ff @(posedge clk_tx) begin
    for (int g = 0; g < 4; g++) digit_mod[g] <= MOD5[3*digit_part[g] +: 3];
  end

  assign digit_total = 6'(digit_mod[0]) + 6'(digit_mod[1]) + 6'(digit_mod[2]) + 6'(digit_mod[3]);

  always_ff @(posedge clk_tx) digit_phase <= MOD5[3*digit_total +: 3];

  always_ff @(posedge clk_tx or posedge rst_time) begin
    if (rst_time) begin
      tick       <= '0;
      freeze     <= 2'd3;
      settle     <= '1;
      time_valid <= 1'b0;
      phase      <= '0;
    end else begin
      tick <= tick_next;

      if (time_load) begin
        freeze     <= 2'd3;
        settle     <= '1;
        time_valid <= 1'b0;
      end else if (freeze != 0) begin
        freeze <= freeze - 1'b1;
      end else if (settle != 0) begin
        settle <= settle - 1'b1;
      end else begin
        time_valid <= 1'b1;
      end

      if (freeze == 2'd1) phase <= digit_phase;
      else if (freeze == 0) phase <= phase == 3'd4 ? 3'd0 : phase + 3'd1;
    end
  end

  // Each port gets its own copy of the phase to keep the fan-out local. The next
  // decision time is a 100 Mb/s grid point when tick + LEAD + 1 is a multiple of 5.
  // The copies are marked keep on their blocks, since equal registers are
  // merged otherwise.
  logic [2:0] port_phase [NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_phase
    (* keep *) always_ff @(posedge clk_tx or posedge rst_time)
      if (rst_time) port_phase[p] <= '0;
      else if (freeze == 2'd1) port_phase[p] <= digit_phase;
      else if (freeze == 0) port_phase[p] <= port_phase[p] == 3'd4 ? 3'd0 : port_phase[p] + 3'd1;
  end

  assign now_ns = {tick, 3'b000};

  // Every port counts its own decision times (decide_time is LEAD cycles and
  // decide_far LEAD + 3 cycles ahead of the count), so only the load is
  // broadcast. The load values are summed a cycle ahead, which is safe because
  // time_set is written by an access of its own before the one that loads it.
  localparam logic [TICK_W-1:0] DECIDE_AHEAD = TICK_W'(LEAD);
  localparam logic [TICK_W-1:0] FAR_AHEAD    = TICK_W'(LEAD + 3);

  logic [TICK_W-1:0] decide_load, far_load;

  always_ff @(posedge clk_tx) begin
    decide_load <= time_set[TIME_W-1:3] + DECIDE_AHEAD;
    far_load    <= time_set[TIME_W-1:3] + FAR_AHEAD;
  end


  // registers
  logic [NUM_PORTS-1:0] gigabit, tx_enable;
  logic [NUM_PORTS-1:0] sent_event, short_gap_event, dropped_event, pause_event, late_event;
  logic [11:0]          sent_bytes [NUM_PORTS];
  logic [4:0]           status [NUM_PORTS];
  logic [NUM_PORTS-1:0] sending;

  tx_regs regs (
    .clk(clk_tx), .rst(rst_tx),
    .reg_valid(reg_valid), .reg_req(reg_req), .reg_resp_valid(reg_resp_valid), .reg_resp(reg_resp),
    .now_ns(now_ns), .time_valid(time_valid), .any_enabled(any_enabled_tx),
    .time_load(time_load), .time_set(time_set),
    .gigabit(gigabit), .tx_enable(tx_enable),
    .sent_event(sent_event), .sent_bytes(sent_bytes), .short_gap_event(short_gap_event),
    .dropped_event(dropped_event), .pause_event(pause_event), .late_event(late_event),
    .status(status), .sending(sending)
  );

  assign port_gigabit = gigabit;

  // ports and arbiter
  logic [KEY_W-1:0]     head_key [NUM_PORTS], second_key [NUM_PORTS];
  logic [KEY_W-1:0]     mark_key [NUM_PORTS];
  logic [2:0]           queue_count [NUM_PORTS], version_now [NUM_PORTS], version_keys [NUM_PORTS];
  logic [NUM_PORTS-1:0] filled_empty, due_sent, posted, leave_recent, rejoin_dropping, marked_any;
  logic [NUM_PORTS-1:0] down, report_room, drop_ready, launch, port_launch, port_launch_wide;
  logic                 port_rep_valid [NUM_PORTS];
  logic [NUM_PORTS-1:0] port_rep_valid_bits, port_rep_ready;
  launch_report_t       port_rep [NUM_PORTS];

  tx_arbiter #(.KEY_W(KEY_W)) arbiter (
    .clk(clk_tx), .rst(rst_tx), .group_map(group_map_tx),
    .head_key(head_key), .second_key(second_key), .mark_key(mark_key),
    .queue_count(queue_count), .version_now(version_now), .version_keys(version_keys),
    .filled_empty(filled_empty), .due_sent(due_sent), .posted(posted),
    .leave_recent(leave_recent), .rejoin_dropping(rejoin_dropping), .marked_any(marked_any),
    .down(down), .report_room(report_room), .drop_ready(drop_ready),
    .launch(launch), .port_launch(port_launch), .port_launch_wide(port_launch_wide)
  );

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    tx_port #(.PORT(2'(p)), .KEY_W(KEY_W), .DECIDE_START(DECIDE_AHEAD), .FAR_START(FAR_AHEAD)) port (
      .clk_sched(clk_sched), .rst_sched(rst_sched),
      .ring_wr_valid(ring_wr_valid[p]), .ring_wr_epoch(ring_wr_epoch[p]), .ring_wr_entry(ring_wr_entry[p]),
      .ring_up(ring_up[p]), .ring_epoch(ring_epoch[p]), .ring_freed(ring_freed[p]),
      .wm_valid(wm_valid[p]), .wm_value(wm_value[p]),
      .post_valid(post_valid[p]), .post_ready(post_ready[p]), .post(post[p]),
      .clk_tx(clk_tx), .rst_tx(rst_tx), .flush(flush_tx),
      .rst_time(rst_time), .time_load(time_load), .decide_load(decide_load), .far_load(far_load),
      .next_on_grid(gigabit[p] || port_phase[p] == 3'((9 - LEAD % 5) % 5)),
      .time_valid(time_valid), .phase(port_phase[p]),
      .gigabit(gigabit[p]), .tx_enable(tx_enable[p]),
      .clk_rx(clk_rx[p]), .rst_rx(rst_rx[p]), .link_up_rx(link_up[p]), .gigabit_rx(rx_gigabit[p]),
      .pause_valid_rx(pause_valid[p]), .pause_quanta_rx(pause_quanta[p]),
      .rx_clock_present(rx_clock_present[p]),
      .line_req_valid(line_req_valid[p]), .line_req_ready(line_req_ready[p]),
      .line_req_line(line_req_line[p]), .line_req_first_unit(line_req_first_unit[p]),
      .line_req_unit_count(line_req_unit_count[p]), .line_req_buf_unit(line_req_buf_unit[p]),
      .line_req_slot(line_req_slot[p]),
      .clk_mem(clk_mem), .rst_mem(rst_mem),
      .buf_wr_en(buf_wr_en[p]), .buf_wr_addr(buf_wr_addr[p]), .buf_wr_data(buf_wr_data[p]),
      .line_retired(line_retired[p]),
      .head_key(head_key[p]), .second_key(second_key[p]), .mark_key(mark_key[p]),
      .queue_count(queue_count[p]), .version_now(version_now[p]), .version_keys(version_keys[p]),
      .filled_empty(filled_empty[p]), .due_sent(due_sent[p]), .posted(posted[p]),
      .leave_recent(leave_recent[p]), .rejoin_dropping(rejoin_dropping[p]), .marked_any(marked_any[p]),
      .down(down[p]), .report_room(report_room[p]), .drop_ready(drop_ready[p]),
      .launch(port_launch[p]), .launch_wide(port_launch_wide[p]),
      .rep_valid(port_rep_valid[p]), .rep_ready(port_rep_ready[p]), .rep(port_rep[p]),
      .sent_event(sent_event[p]), .sent_bytes(sent_bytes[p]), .short_gap_event(short_gap_event[p]),
      .dropped_event(dropped_event[p]), .pause_event(pause_event[p]), .late_event(late_event[p]),
      .status(status[p]), .sending(sending[p]), .link_event(link_event[p]),
      .rgmii_txc(rgmii_txc[p]), .rgmii_tx_ctl(rgmii_tx_ctl[p]), .rgmii_txd(rgmii_txd[p])
    );

    assign port_rep_valid_bits[p] = port_rep_valid[p];
    assign launch_pulse[p]  = launch[p];
    assign pause_applied[p] = pause_event[p];
  end

  // Launch reports are collected by a turn that visits one port a cycle, into a
  // four-entry queue in front of the crossing. A grant is given only while two
  // entries are free without this cycle's pop, so neither the crossing's ready
  // nor a priority search across the ports lies on the path.
  logic                 report_ready, report_pop, report_moved;
  logic [NUM_PORTS-1:0] report_grant;
  logic [1:0]           report_turn, report_head, report_tail;
  logic [2:0]           report_count;
  launch_report_t       report_queue [4];

  assign port_rep_ready = report_grant;
  assign report_moved   = |(report_grant & port_rep_valid_bits);
  assign report_pop     = report_count != 3'd0 && report_ready;

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) begin
      report_grant <= '0;
      report_turn  <= '0;
      report_count <= '0;
      report_head  <= '0;
      report_tail  <= '0;
    end else begin
      report_turn  <= report_turn + 1'b1;
      report_grant <= report_count + 3'(report_moved) < 3'd3 ? NUM_PORTS'(1) << report_turn : '0;
      report_count <= report_count + 3'(report_moved) - 3'(report_pop);
      if (report_pop) report_head <= report_head + 1'b1;
      if (report_moved) report_tail <= report_tail + 1'b1;
    end
  end

  // Five copies of the turn select the report, each for about thirty bits,
  // because a single select would reach every bit of all four ports.
  logic [1:0]     report_select [5];
  launch_report_t report_in;

  for (genvar i = 0; i < 5; i++) begin : g_select
    (* keep *) always_ff @(posedge clk_tx or posedge rst_tx)
      if (rst_tx) report_select[i] <= '0;
      else        report_select[i] <= report_turn;
  end

  launch_report_t report_part [5];

  always_comb begin
    for (int i = 0; i < 5; i++) report_part[i] = port_rep[report_select[i]];
    report_in             = report_part[0];
    report_in.sched_time  = {report_part[2].sched_time[63:32], report_part[1].sched_time[31:0]};
    report_in.launch_time = {report_part[4].launch_time[63:32], report_part[3].launch_time[31:0]};
  end

  // the queue is circular, so a pop moves one pointer and no data
  always_ff @(posedge clk_tx) begin
    if (report_moved) report_queue[report_tail] <= report_in;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH($bits(launch_report_t)), .ADDR_W(4)) report_fifo (
    .wr_clk(clk_tx), .wr_rst(rst_tx),
    .wr_valid(report_count != 3'd0), .wr_ready(report_ready), .wr_data(report_queue[report_head]), .wr_level(),
    .rd_clk(clk_sched), .rd_rst(rst_sched),
    .rd_valid(rep_valid), .rd_ready(rep_ready), .rd_data(rep),
    .link_up_wr(), .link_up_rd()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
